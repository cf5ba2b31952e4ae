source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 8_detail_route 9_eco
set ::clock_tree_built 1
load_checkpoint

set block [ord::get_db_block]

# PARASITICS
set before_spef $::env(BUILD_DIR)/9_eco_before.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $before_spef

# MODES
# Each mode keeps constraints of its own. Read over the functional constraints, the
# shift ones would keep the functional case analysis on scan_en. Both are read after
# the parasitics, so that the port budgets count from the extracted clock arrivals.
set modes {func shift}
set mode_sdc(func) $::env(SDC_FUNC)
set mode_sdc(shift) $::env(SDC_SHIFT)
set_mode func
set_mode shift
foreach corner $corners {
  set scene(func,$corner) $corner
  set scene(shift,$corner) shift_$corner
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
read_spef $before_spef
foreach mode $modes {
  read_sdc -mode $mode $mode_sdc($mode)
}
set_mode func

# Worst slack and failing endpoints by mode and corner
proc worst_slacks {} {
  set slacks {}
  foreach mode $::modes {
    foreach corner $::corners {
      foreach {check delay} {setup max hold min} {
        set scene $::scene($mode,$corner)
        set worst [get_property [find_timing_paths -path_delay $delay -scenes $scene] slack]
        set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
          -group_path_count 100000 -endpoint_path_count 1]
        dict set slacks $mode $corner $check [list $worst [llength $failing]]
      }
    }
  }
  return $slacks
}

proc limit_violations {} {
  return [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

# MARGINS
# Setup is repaired to 0 and functional hold to 1 ps, because sign-off read hold 0.4 ps
# lower and setup 4 ps higher than this extraction on the same layout. Shift hold is
# repaired to 6 ps: its worst ends are the scan enable's sinks, fed from a port with no
# minimum input delay, and at 1 ps they came out at +2.2 ps in sign-off on the 1.25 GHz
# trial. The stage repairs whenever an end misses its margin.
set setup_margin 0
set hold_margin(func) 1
set hold_margin(shift) 6

proc violated {slacks limits} {
  foreach mode $::modes {
    foreach corner $::corners {
      foreach check {setup hold} {
        set margin [expr {$check eq "setup" ? $::setup_margin : $::hold_margin($mode)}]
        if {[lindex [dict get $slacks $mode $corner $check] 0] < $margin} {
          return 1
        }
      }
    }
  }
  foreach count [dict values $limits] {
    if {$count > 0} {
      return 1
    }
  }
  return 0
}

# POWER RECOVERY
# A flop whose every pin keeps more than the margin of setup slack moves one Vt step
# up, from SLVT to LVT or from LVT to RVT, whose clock pin draws less. The cells of
# one size have the same footprint and pins, so no wire changes.
set flop_vt_margin 60
set slower_flavour {SL L L R}
set database [ord::get_db]
set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(SDFH\w+_ASAP7_75t_)(SL|L)$} $name -> base flavour] || [string match spare_* [$inst getName]]} {
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst > $flop_vt_margin} {
    lappend swapped [list $inst $name $base[dict get $slower_flavour $flavour]]
  }
}
foreach entry $swapped {
  lassign $entry inst name new_name
  set new_master [$database findMaster $new_name]
  if {$new_master eq "NULL"} {
    error "no master $new_name"
  }
  $inst swapMaster $new_master
}
puts "flops moved one Vt step up: [llength $swapped]"

# A slower flop needs more hold time at its inputs and adds delay to both ends of its
# paths. The flops at both ends of a setup path and at the end of a hold path that
# falls under the kept margins, in either mode and at either corner, go back.
# The shift mode holds the hold paths from each QN to the next SI.
set vt_setup_keep 20
set vt_hold_keep 8
set swapped_names {}
foreach entry $swapped {
  dict set swapped_names [get_full_name [get_cells [[lindex $entry 0] getName]]] $entry
}
set restore {}
foreach mode $modes {
  foreach corner $corners {
    foreach {delay keep} [list max $vt_setup_keep min $vt_hold_keep] {
      set paths [find_timing_paths -path_delay $delay -scenes $scene($mode,$corner) -slack_max $keep \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach path $paths {
        set points [list [get_property $path endpoint]]
        if {$delay eq "max"} {
          lappend points [get_property $path startpoint]
        }
        foreach point $points {
          if {[get_property $point is_port]} {
            continue
          }
          set inst_name [get_full_name [get_property $point instance]]
          if {[dict exists $swapped_names $inst_name]} {
            dict set restore $inst_name [dict get $swapped_names $inst_name]
          }
        }
      }
    }
  }
}
dict for {inst_name entry} $restore {
  lassign $entry inst name
  $inst swapMaster [$database findMaster $name]
}
puts "flops moved back: [dict size $restore]"
set swap_report [open $report_dir/9_flops_vt.rpt w]
dict for {inst_name entry} $swapped_names {
  if {![dict exists $restore $inst_name]} {
    puts $swap_report "$inst_name [lindex $entry 1] -> [lindex $entry 2]"
  }
}
close $swap_report

# The port budgets count from the mean clock arrival at the registers, which the
# new clock pins move, so the constraints are read again.
foreach mode $modes {
  read_sdc -mode $mode $mode_sdc($mode)
}
set_mode func

# TIMING BEFORE REPAIR
set slacks_before [worst_slacks]
set limits_before [limit_violations]
puts "before repair: worst slack in ps (failing endpoints)"
foreach mode $modes {
  foreach corner $corners {
    puts [format "  %-5s %s  setup %8.2f (%d)  hold %8.2f (%d)" $mode $corner \
      {*}[dict get $slacks_before $mode $corner setup] {*}[dict get $slacks_before $mode $corner hold]]
  }
}
puts [format "  limit violators: slew %d, capacitance %d, fanout %d" {*}[dict values $limits_before]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_limits_before.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/9_setup_paths_before.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/9_hold_paths_before.rpt

if {![violated $slacks_before $limits_before]} {
  puts "nothing to repair"
  write_db $::env(OUT_DB)
  exit
}

# STATE BEFORE REPAIR
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach pin [$net getITerms] {
      lappend names [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states]
set pins_before [net_pins]

# LAYERS
set clock_route_layers M5-M6
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# REPAIR
# Sizing comes first in every mode, and buffers are added only where it falls
# short. Unchanged cells keep their place and pins.
set eco_limits {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves}

global_route -start_incremental
foreach mode {func shift func} {
  set_mode $mode
  puts "repair in mode $mode"
  repair_design
  repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap} {*}$eco_limits
  repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap buffer} {*}$eco_limits
  repair_timing -hold -hold_margin $hold_margin($mode) -hold_missed_only {*}$eco_limits
}

# LEGALIZATION
# Only new and resized cells may move. The others are locked around the placer
# and set free again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CHANGES
set cells_after [cell_states]
set pins_after [net_pins]
set resized {}
set inserted {}
set moved {}
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend inserted "$name [lindex $state 0]"
    lappend changed_cells $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized "$name [lindex $old 0] -> [lindex $state 0]"
    lappend changed_cells $name
  } elseif {$old ne $state} {
    lappend moved $name
    lappend changed_cells $name
  }
}
set removed {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed "$name [lindex $state 0]"
  }
}

# A net is routed again when its pins changed, or when one of its cells was
# resized, added or moved.
set rerouted {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
foreach name $changed_cells {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
set rerouted [lsort [dict keys $rerouted]]

set changes [open $report_dir/9_eco_changes.rpt w]
foreach {title items} [list resized $resized inserted $inserted removed $removed moved $moved "nets rerouted" $rerouted] {
  puts [format "%s: %d" $title [llength $items]]
  foreach item [lrange $items 0 9] {
    puts "  $item"
  }
  if {[llength $items] > 10} {
    puts "  ..."
  }
  puts $changes "$title: [llength $items]"
  foreach item $items {
    puts $changes "  $item"
  }
}
close $changes

# ROUTE
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/9_congestion.rpt

set bottom_routing_layer M2
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $report_dir/9_route_drc.rpt -verbose 1

set report [open $report_dir/9_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations violations are left after the ECO route"
}

write_db $::env(OUT_DB)

# TIMING AFTER REPAIR
set after_spef $::env(BUILD_DIR)/9_eco.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $after_spef
read_spef $after_spef
set slacks_after [worst_slacks]
set limits_after [limit_violations]
puts "worst slack in ps (failing endpoints) before and after the ECO"
foreach mode $modes {
  foreach corner $corners {
    puts [format "  %-5s %s  setup %8.2f (%d) -> %8.2f (%d)  hold %8.2f (%d) -> %8.2f (%d)" $mode $corner \
      {*}[dict get $slacks_before $mode $corner setup] {*}[dict get $slacks_after $mode $corner setup] \
      {*}[dict get $slacks_before $mode $corner hold] {*}[dict get $slacks_after $mode $corner hold]]
  }
}
puts [format "  limit violators: slew %d, capacitance %d, fanout %d" {*}[dict values $limits_after]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_limits.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/9_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/9_hold_paths.rpt
report_design_area

if {[violated $slacks_after $limits_after]} {
  error "the ECO leaves timing or limit violations"
}
