source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 5_detail_place 6_cts
load_checkpoint
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PORT BUFFERS
# Every port that switches meets a buffer of its own, next to the pin. The port
# buffering leaves out the scan enable, which is held by case analysis here and
# already drives its tree, so its buffer is put in by hand at the pin.
buffer_ports -inputs -outputs

set scan_enable_port [$block findBTerm scan_en]
set scan_enable_box [$scan_enable_port getBBox]
set scan_enable_location [list [expr {double([$scan_enable_box xCenter]) / $dbu}] \
  [expr {double([$scan_enable_box yCenter]) / $dbu}]]
insert_buffer -net [[$scan_enable_port getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
  -location $scan_enable_location -buffer_name scan_en_port_buffer -net_name scan_en_tree
detailed_placement

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them
# well before the registers around them. Their clock pins are taken off the clock
# before the tree is built and hung on the register tree afterwards. An SRAM behind
# a clock gate stays on the gate, whose own clock pin joins the register tree. The
# lag-sum SRAM is gated in every derivative, and the delay SRAMs in those whose
# delay_sram_gated is set: there all five SRAMs stay on their gates and none is
# taken off. An SRAM whose clock does not match that plan stops the stage.
set sram_clock_pins {}
set gated_srams {}
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr sram_count
  set name [core_name [$inst getName]]
  if {[regexp $delay_sram_pattern $name]} {
    set planned_gate $delay_sram_gated
  } elseif {[regexp $lag_sram_pattern $name]} {
    set planned_gate 1
  } else {
    error "[$inst getName] is no SRAM of the plan"
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  set gate ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  if {($gate ne "") != $planned_gate} {
    error "[$inst getName] is [expr {$gate eq "" ? "not " : ""}]behind a clock gate, which the plan does not have"
  }
  if {$gate ne ""} {
    puts "[$inst getName] clk stays behind the clock gate [$gate getName]"
    lappend gated_srams [list $inst $gate]
    continue
  }
  lappend sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
if {$sram_count != 5} {
  error "expected five SRAMs, found $sram_count"
}

# TREE
# Wire values for the clock are those of M5, where the tree is routed. Large
# buffers drive the long upper branches and small ones the leaves, and the root
# net gets the tree's wider spacing.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr root_only

# The tree begins with the buffers that the clock port drives.
set clock_port_net [[$block findBTerm clk] getNet]
foreach pin [$clock_port_net getITerms] {
  set inst [$pin getInst]
  set box [$inst getBBox]
  puts [format "clock root %s (%s) at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a leaf of its own: a clock buffer beside its clock pin, driven from
# the same tree net as the leaf that clocks most of its own registers (those that
# launch into it and capture from it). Its clock pin loads 25 fF, as much as a whole
# leaf of flops, so on a shared leaf it came late and slowed the flops with it. A
# leaf is a tree net that drives no tree buffer, and it must hang, through tree
# buffers alone, from the net that the SRAM was on, so that no clock gate comes
# between. Should none of its registers sit on such a leaf, the leaf whose driver
# is nearest the clock pin serves. The buffer's size is chosen once the constraints
# are read again, below.
source [file join [file dirname [info script]] .. scripts sram_neighbours.tcl]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc tree_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc is_leaf {net} {
  if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq "NULL"} {
    return 0
  }
  set registers 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return 0
    }
    if {[$master isSequential]} {
      incr registers
    }
  }
  return [expr {$registers > 0}]
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[is_leaf $net]} {
    lappend leaf_nets $net
  }
}
puts "register leaf nets: [llength $leaf_nets]"

set sram_leaf_report [open $report_dir/6_sram_leaves.rpt w]
set sram_buffers {}
foreach entry $sram_clock_pins {
  lassign $entry pin source
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "[$sram getName]/clk has no shape"
  }
  set own [dict create]
  set neighbours [sram_neighbours $sram]
  foreach flop $neighbours {
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict incr own [[$clock_pin getNet] getName]
  }
  set best NULL
  set best_count 0
  set best_distance 0
  foreach net $leaf_nets {
    if {[tree_source $net] ne $source} {
      continue
    }
    set count [expr {[dict exists $own [$net getName]] ? [dict get $own [$net getName]] : 0}]
    lassign [center [[[net_driver $net] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $count > $best_count || ($count == $best_count && $distance < $best_distance)} {
      set best $net
      set best_count $count
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the tree under $source for [$sram getName]"
  }
  set parent [[[[net_driver $best] getInst] findITerm A] getNet]
  $pin connect $parent
  lassign [center [$sram getBBox]] sram_x sram_y
  set side [expr {$pin_x > $sram_x ? 1 : -1}]
  set location [list [expr {double($pin_x) / $dbu + 2.0 * $side}] [expr {double($pin_y) / $dbu}]]
  set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]_clock
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins [$sram getName]/clk] \
    -location $location -buffer_name $name -net_name $name
  set buffer ""
  foreach driver [[$pin getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  if {$buffer eq ""} {
    error "no clock buffer was put in for [$sram getName]"
  }
  [$pin getNet] setSigType CLOCK
  lappend sram_buffers [list $sram $buffer $neighbours]
  puts $sram_leaf_report [format "%s clk on its own buffer %s under %s, beside %s, which clocks %d of its %d registers" \
    [$sram getName] [$buffer getName] [$parent getName] [$best getName] $best_count [llength $neighbours]]
}

# POST-TREE TIMING
# Port budgets count from the mean arrival at the registers, which only a built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement

# SRAM CLOCK BUFFERS
# Each SRAM's buffer takes the smallest tree buffer size whose arrival at the SRAM
# lies within the tolerance of the mean arrival at its own registers, at SS with
# placement parasitics, or the nearest size if none does. A smaller buffer draws
# less clock power, and the 1.125 GHz grade has little power margin.
set sram_arrival_tolerance 10
proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

foreach entry $sram_buffers {
  lassign $entry sram buffer neighbours
  set own {}
  foreach flop $neighbours {
    lappend own [late_arrival [$flop getName]/CLK]
  }
  set target [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  set best_master ""
  foreach master_name $clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set arrival [late_arrival [$sram getName]/clk]
    puts [format "%s with %s: %.1f ps against %.1f ps" [$sram getName] $master_name $arrival $target]
    if {$best_master eq "" || abs($arrival - $target) < $best_error} {
      set best_master $master_name
      set best_error [expr {abs($arrival - $target)}]
      set best_arrival $arrival
    }
    if {abs($arrival - $target) <= $sram_arrival_tolerance} {
      set best_master $master_name
      set best_arrival $arrival
      break
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  puts $sram_leaf_report [format "%s buffer %s: %.1f ps at SS against %.1f ps at its %d registers (%+.1f)" \
    [$sram getName] $best_master $best_arrival $target [llength $own] [expr {$best_arrival - $target}]]
}

# GATED SRAMS
# An SRAM behind its clock gate is clocked by the gate's output, so it arrives the
# gate's delay after the gate's own clock pin. Its arrival and slew against its own
# registers are written beside the others, with placement parasitics at SS.
foreach entry $gated_srams {
  lassign $entry sram gate
  set own {}
  foreach flop [sram_neighbours $sram] {
    lappend own [late_arrival [$flop getName]/CLK]
  }
  if {[llength $own] == 0} {
    error "no registers found around [$sram getName]"
  }
  set target [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  set arrival [late_arrival [$sram getName]/clk]
  set gate_arrival [late_arrival [$gate getName]/CLK]
  set slew [get_property [get_pins [$sram getName]/clk] slew_max_rise]
  puts $sram_leaf_report [format "%s clk behind %s (%s): %.1f ps at SS against %.1f ps at its %d registers (%+.1f),\
    gate clock pin %.1f ps, slew %.1f ps" [$sram getName] [$gate getName] [[$gate getMaster] getName] $arrival $target \
    [llength $own] [expr {$arrival - $target}] $gate_arrival $slew]
}
close $sram_leaf_report
estimate_parasitics -placement

puts "after the tree, before repair"
report_worst_slack -max
report_worst_slack -min

set setup_margin 5
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin

# HOLD
# The scan enable is freed while hold is repaired, so that the shift paths from
# each QN to the next SI are mended too, at both corners.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
foreach corner $corners {
  set path [find_timing_paths -path_delay min -corner $corner]
  puts [format "worst hold slack at %s %.2f" $corner [get_property $path slack]]
}
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -corner ff -fields {fanout capacitance slew} -digits 1 > $report_dir/6_hold_paths.rpt
report_design_area

write_db $::env(OUT_DB)
