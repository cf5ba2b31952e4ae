source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 2_pdn 3_global_place
load_checkpoint

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Names in the block's own terms, so that one table serves the derivative too.
proc plain_name {inst} {
  return [core_name [$inst getName]]
}

# UNITS
# Each unit's registers and clock gates keep their hierarchical names. A unit goes
# to a part of a region, given as shares of the region (x0 x1 y0 y1). Lanes and lag
# rows take the quarter of the height of their antenna, ant0 northmost, and each
# delay buffer takes the quarter of the delay row that holds its own SRAM.
set lane_unit_parts {
  {{^g_lane\[(\d)\]\.u_input_port\.}                                    delay_row  band}
  {{^g_lane\[(\d)\]\.u_delay_buffer\.}                                  delay_row  column}
  {{^g_lane\[(\d)\]\.u_(delay_generator|farrow_filter|phase_rotator)\.} lanes      band}
  {{^u_lag_correlator\.rows\[(\d)\]\.}                                  correlator {band 0.00 0.80}}
}
set unit_parts {
  {{^u_config_parser\.}                                                  correlator {0.00 0.40 0.00 0.30}}
  {{^u_(lag_correlator|lag_accumulator)\.}                               correlator {0.60 1.00 0.00 1.00}}
  {{^u_(combiner|requantizer|status_generator|output_stage|tracker)\.}  output_end {0.00 1.00 0.00 1.00}}
}

# Box in microns of a part of a region.
proc part_box {region_name part} {
  lassign $::region($region_name) x0 x1 y0 y1
  lassign $part px0 px1 py0 py1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  return [list \
    [expr {$::core_x0 + ($x0 + $px0 * $width) * $::core_width}] \
    [expr {$::core_x0 + ($x0 + $px1 * $width) * $::core_width}] \
    [expr {$::core_y0 + ($y0 + $py0 * $height) * $::core_height}] \
    [expr {$::core_y0 + ($y0 + $py1 * $height) * $::core_height}]]
}

proc antenna_part {kind antenna} {
  set from 0.00
  set to 1.00
  if {[llength $kind] == 3} {
    lassign $kind kind from to
  }
  set north [expr {1.0 - $antenna / 4.0}]
  switch $kind {
    band   { return [list $from $to [expr {$north - 0.25}] $north] }
    column { return [list [expr {$antenna / 4.0}] [expr {($antenna + 1) / 4.0}] 0.00 1.00] }
  }
  error "unknown lane part $kind"
}

# Box of the unit that holds an instance, or an empty list.
proc unit_box {name} {
  foreach entry $::lane_unit_parts {
    lassign $entry pattern region_name kind
    if {[regexp $pattern $name -> antenna]} {
      return [part_box $region_name [antenna_part $kind $antenna]]
    }
  }
  foreach entry $::unit_parts {
    lassign $entry pattern region_name part
    if {[regexp $pattern $name]} {
      return [part_box $region_name $part]
    }
  }
  return {}
}

proc unit_key {name} {
  foreach entry [concat $::lane_unit_parts $::unit_parts] {
    set pattern [lindex $entry 0]
    if {[regexp $pattern $name match]} {
      return [string trimright $match .]
    }
  }
  return ""
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]}]
}

proc movable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![$inst isFixed]}]
}

# Random place in a box, away from the SRAMs and their halos.
proc free_point {box} {
  lassign $box x0 x1 y0 y1
  for {set try 0} {$try < 1000} {incr try} {
    set x [expr {$x0 + rand() * ($x1 - $x0)}]
    set y [expr {$y0 + rand() * ($y1 - $y0)}]
    set blocked 0
    foreach keepout $::keepouts {
      lassign $keepout kx0 kx1 ky0 ky1
      if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      return [list $x $y]
    }
  }
  error "no free place in the box $box"
}

# SEEDED START
# The placer knows regions only as fences, which the tree and repair buffers could
# not join. Instead, each unit's registers start at random places in its part of
# the plan, every other cell at the mean of its placed neighbours, and global
# placement goes on from there. It is off by default, because it routed with 28%
# more wire and 7 ps less setup slack than the free start.
env_default PLACE_FROM_REGIONS 0
if {$::env(PLACE_FROM_REGIONS)} {
  expr {srand(1)}

  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list \
        [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box xMax]) / $dbu + $macro_halo}] \
        [expr {double([$box yMin]) / $dbu - $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
    }
  }

  # Seeded registers
  set cells {}
  set seeded_names {}
  set unmatched {}
  foreach inst [$block getInsts] {
    if {![movable $inst]} {
      continue
    }
    set index [llength $cells]
    lappend cells $inst
    set cell_index($inst) $index
    if {[is_register $inst]} {
      set name [plain_name $inst]
      set box [unit_box $name]
      if {[llength $box] > 0} {
        set place($index) [free_point $box]
        lappend seeded_names $name
      } elseif {[string first . $name] >= 0 && ![string match u_reset_tree.* $name]} {
        lappend unmatched $name
      }
    }
  }
  puts "seeded start: [llength $seeded_names] of [llength $cells] cells seeded from the regions"

  # A register of a unit missing from the tables would start anywhere. The reset
  # tree alone is left to its neighbours.
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] registers belong to no unit part, such as [lrange $unmatched 0 2]"
  }

  # Neighbours over signal nets. Clock, reset and scan enable nets reach whole
  # units and would pull every cell to the middle, so wide nets are skipped.
  set wide_net_pins 32
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] > $wide_net_pins} {
      continue
    }
    set members {}
    set fixed_points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists cell_index($inst)]} {
        lappend members $cell_index($inst)
      } else {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend fixed_points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach member $members {
      foreach other $members {
        if {$other != $member} {
          lappend neighbours($member) $other
        }
      }
      lappend anchors($member) {*}$fixed_points
    }
  }

  # Waves of neighbour means
  set open {}
  for {set index 0} {$index < [llength $cells]} {incr index} {
    if {![info exists place($index)]} {
      lappend open $index
    }
  }
  set wave 0
  while {[llength $open] > 0} {
    set found {}
    set still_open {}
    foreach index $open {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      if {[info exists anchors($index)]} {
        foreach point $anchors($index) {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
      }
      if {[info exists neighbours($index)]} {
        foreach other $neighbours($index) {
          if {[info exists place($other)]} {
            set sum_x [expr {$sum_x + [lindex $place($other) 0]}]
            set sum_y [expr {$sum_y + [lindex $place($other) 1]}]
            incr count
          }
        }
      }
      if {$count > 0} {
        lappend found $index [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      } else {
        lappend still_open $index
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach {index point} $found {
      set place($index) $point
    }
    set open $still_open
    incr wave
  }
  puts "seeded start: $wave waves of neighbour means, [llength $open] cells without a placed neighbour"

  # Cells that reach nothing placed start at the middle of the south strip.
  set middle [list [expr {$core_x0 + 0.5 * $core_width}] [expr {$core_y0 + 0.25 * $core_height}]]
  foreach index $open {
    set place($index) $middle
  }

  for {set index 0} {$index < [llength $cells]} {incr index} {
    set inst [lindex $cells $index]
    set master [$inst getMaster]
    lassign $place($index) x y
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }

  global_placement -timing_driven -density $place_density -skip_initial_place
} else {
  global_placement -timing_driven -density $place_density
}

# UNIT PLACES
# Centre of each unit's registers as shares of the core box, and the share of them
# inside the unit's part of the plan.
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [plain_name $inst]
  set key [unit_key $name]
  if {$key eq ""} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [unit_box $name] x0 x1 y0 y1
  set inside [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
  if {![info exists unit_count($key)]} {
    set unit_count($key) 0
    set unit_x($key) 0.0
    set unit_y($key) 0.0
    set unit_inside($key) 0
  }
  incr unit_count($key)
  set unit_x($key) [expr {$unit_x($key) + $x}]
  set unit_y($key) [expr {$unit_y($key) + $y}]
  incr unit_inside($key) $inside
}
foreach key [lsort [array names unit_count]] {
  puts [format "unit %-34s %5d registers, centre %.2f W %.2f H, %3.0f%% in its part" $key $unit_count($key) \
    [expr {($unit_x($key) / $unit_count($key) - $core_x0) / $core_width}] \
    [expr {($unit_y($key) / $unit_count($key) - $core_y0) / $core_height}] \
    [expr {100.0 * $unit_inside($key) / $unit_count($key)}]]
}

# CHECKS
# Cells are not on rows yet, so only the grid is checked here. The rails to
# each cell are checked after legalization.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/3_global_place_$net.rpt
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
if {![check_setup -unconstrained_endpoints]} {
  error "unconstrained endpoints after global placement"
}

write_db $::env(OUT_DB)
