source [file join [file dirname [info script]] settings.tcl]
if {![info exists ::env(IN_DB)] || $::env(IN_DB) eq ""} {
  error "IN_DB must name the routed base, final.odb of release 1.3"
}
stage_checkpoints final final
set ::clock_tree_built 1
load_checkpoint

set block [ord::get_db_block]

if {![info exists ::env(ECO_MAP)] || ![file isfile $::env(ECO_MAP)]} {
  error "ECO_MAP must name the patch_map.tcl of scripts/map_patch.py"
}
source $::env(ECO_MAP)
foreach name {eco_patch eco_nets eco_spares eco_connections} {
  if {![info exists $name]} {
    error "$::env(ECO_MAP) does not set $name"
  }
}
puts "patch $eco_patch, mapped on $eco_base_def"

# INSTANCES BEFORE
proc instance_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
set instances_before [instance_states]

# SPARES
set spare_kinds {}
foreach spare $eco_spares {
  lassign $spare name master patch_cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name for $patch_cell is not in the base"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "spare $name is [[$inst getMaster] getName], not $master"
  }
  regexp {^spare_g\d\d_(\w+)_\d+$} $name -> kind
  dict incr spare_kinds $kind
}

# CONNECTIONS
# Spare cells and tie nets are don't-touch, which odb enforces on every connect.
# The mark is lifted for each change and set again afterwards.
global_route -start_incremental

foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "new net $name is already in the base"
  }
  [odb::dbNet_create $block $name] setSigType SIGNAL
}

proc net_class {name} {
  if {[lsearch -exact $::eco_nets $name] >= 0} {
    return new
  }
  if {[regexp {^spare_g\d\d_(lo|hi)$} $name]} {
    return tie
  }
  return base
}
set touched [dict create]
foreach name $eco_nets {
  dict set touched $name new
}
set held_instances {}
set held_nets {}
proc lift_dont_touch {object list_name} {
  upvar #0 $list_name held
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

set moved_pins 0
set tie_moves 0
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name old_name net_kind
  if {[net_class $net_name] ne $net_kind} {
    error "net $net_name of $inst_name/$pin_name is mapped as $net_kind and is [net_class $net_name] here"
  }
  if {$net_kind eq "tie" && !([regexp {^(spare_g\d\d)_} $inst_name -> group] && [string match ${group}_* $net_name])} {
    error "$inst_name/$pin_name is mapped onto $net_name, the tie net of another spare group"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the base"
  }
  set pin [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$pin eq "NULL" || $net eq "NULL"} {
    error "no pin $inst_name/$pin_name or no net $net_name"
  }
  set current [$pin getNet]
  set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
  if {$current_name ne $old_name} {
    error "$inst_name/$pin_name is on '$current_name' here and on '$old_name' in $eco_base_def"
  }
  if {$current_name eq $net_name} {
    continue
  }
  lift_dont_touch $inst held_instances
  lift_dont_touch $net held_nets
  if {$current ne "NULL"} {
    lift_dont_touch $current held_nets
    dict set touched $current_name [net_class $current_name]
    $pin disconnect
  }
  $pin connect $net
  dict set touched $net_name [net_class $net_name]
  incr moved_pins
  if {[net_class $current_name] eq "tie" && $net_kind eq "tie"} {
    incr tie_moves
  }
}
foreach object [concat $held_instances $held_nets] {
  $object setDoNotTouch 1
}
puts "pins moved: $moved_pins, of them between tie nets: $tie_moves, nets touched: [dict size $touched]"

# REROUTE
proc destroy_wires {names} {
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict keys $touched]
global_route -end_incremental -congestion_report_file $report_dir/12_congestion.rpt

# A detailed route on a routed block can stop at a pin without an access point
# (DRT-1231), on nets that the change did not touch. Those nets lose their wires
# too and the route runs again.
proc named_nets {message} {
  set names {}
  foreach word [regexp -all -inline {[^\s'"(),;:]+} $message] {
    set word [string trimright $word .]
    set net [$::block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$::block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

set bottom_routing_layer M2
set access_retries 2
set access_nets {}
for {set try 0} {1} {incr try} {
  if {![catch {detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
      -output_drc $report_dir/12_route_drc.rpt -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $try >= $access_retries} {
    error $message
  }
  set names [named_nets $message]
  if {[llength $names] == 0} {
    error "DRT-1231 names no net: $message"
  }
  puts "DRT-1231 on [llength $names] nets, rerouted as well: [lrange $names 0 9]"
  foreach name $names {
    dict set touched $name access
    lappend access_nets $name
  }
  global_route -start_incremental
  destroy_wires $names
  global_route -end_incremental -congestion_report_file $report_dir/12_congestion.rpt
}

set report [open $report_dir/12_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations violations are left after the metal change"
}

# INSTANCES AFTER
# A metal-only change keeps every cell as it was: name, master, place, orientation
# and placement status.
set instances_after [instance_states]
set differences {}
dict for {name state} $instances_before {
  if {![dict exists $instances_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $instances_after $name] ne $state} {
    lappend differences "$name $state -> [dict get $instances_after $name]"
  }
}
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name]} {
    lappend differences "$name added"
  }
}
if {[llength $differences] > 0} {
  error "[llength $differences] instances differ from the base, such as [lrange $differences 0 4]"
}
puts "instances unchanged: [dict size $instances_after]"

# OUTPUTS
# The database and the DEF are written before any extraction, which would drop
# the router's patches.
set filler_masters {}
foreach flavour $flavours {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set stem [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $stem.def
write_verilog -remove_cells $filler_masters $stem.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/12_metal_eco.spef
read_spef $::env(BUILD_DIR)/12_metal_eco.spef
report_worst_slack -max
report_tns
set timing_lines [list [format "worst slack max %.2f" [get_property [find_timing_paths -path_delay max] slack]] \
  [format "tns max %.2f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]]
foreach corner $corners {
  set path [find_timing_paths -path_delay min -corner $corner]
  set line [format "worst hold slack at %s %.2f" $corner [get_property $path slack]]
  puts $line
  lappend timing_lines $line
}
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/12_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -corner ff -fields {fanout capacitance slew} -digits 1 > $report_dir/12_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/12_limits.rpt

# REPORT
set report [open $report_dir/12_metal_eco.rpt w]
puts $report "patch $eco_patch"
puts $report "base $::env(IN_DB), mapped on $eco_base_def"
puts $report ""
puts $report "spares used by kind"
dict for {kind count} [lsort -stride 2 -index 0 $spare_kinds] {
  puts $report [format "  %-10s %3d" $kind $count]
}
puts $report [format "  %-10s %3d" total [llength $eco_spares]]
puts $report ""
puts $report "new nets: [llength $eco_nets]"
foreach name [lsort $eco_nets] {
  puts $report "  $name"
}
puts $report ""
puts $report "pins moved: $moved_pins"
puts $report "pins moved between tie nets: $tie_moves"
puts $report "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name ([dict get $touched $name])"
}
puts $report "nets rerouted after DRT-1231: [llength $access_nets]"
puts $report "router violations: $violations"
puts $report "instances unchanged: [dict size $instances_after]"
puts $report ""
foreach line $timing_lines {
  puts $report $line
}
close $report
