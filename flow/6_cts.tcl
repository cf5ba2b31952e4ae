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
# a clock gate stays on the gate, whose own clock pin joins the register tree.
set sram_clock_pins {}
set sram_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  incr sram_count
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  set gate ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [[$driver getInst] getName]
    }
  }
  if {$gate ne ""} {
    puts "[$inst getName] clk stays behind the clock gate $gate"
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
# Each SRAM joins the leaf net whose driver is nearest its clock pin, so that it
# is clocked with the registers that feed and read it. The leaf must hang, through
# tree buffers alone, from the net that the SRAM was on, so that no clock gate
# comes between.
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

proc register_count {net} {
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  return $registers
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne "NULL" && [register_count $net] > 0} {
    lappend leaf_nets $net
  }
}
puts "register leaf nets: [llength $leaf_nets]"

foreach entry $sram_clock_pins {
  lassign $entry pin source
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "[[$pin getInst] getName]/clk has no shape"
  }
  set best NULL
  set best_distance 0
  foreach net $leaf_nets {
    lassign [center [[[net_driver $net] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {($best eq "NULL" || $distance < $best_distance) && [tree_source $net] eq $source} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the tree under $source for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "%s clk on %s under %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    $source [expr {double($best_distance) / $dbu}]]
}

# POST-TREE TIMING
# Port budgets count from the mean arrival at the registers, which only a built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_values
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
