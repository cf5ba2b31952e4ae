source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 4_scan_stitch 4_spare_cells
load_checkpoint

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set database [ord::get_db]

# Names in the block's own terms, so that one table serves the derivative too.
proc plain_name {inst} {
  return [core_name [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# UNIT REGISTERS
# Registers and clock gates after global placement, by the unit that their names
# give. The correlator rows are units of their own, apart from the dump and
# freeze control that sits in u_lag_correlator itself.
proc unit_of {name} {
  foreach pattern {{^(g_lane\[\d\]\.u_\w+)\.} {^(u_lag_correlator\.rows\[\d+\])\.} {^(u_\w+)\.}} {
    if {[regexp $pattern $name -> unit]} {
      return $unit
    }
  }
  return top
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || !([$master isSequential] || [string match ICG* [$master getName]])} {
    continue
  }
  set name [plain_name $inst]
  if {[string match spare_* $name]} {
    error "the checkpoint already holds spare cells, such as $name"
  }
  set point [center $inst]
  lappend registers $point
  lappend unit_points([unit_of $name]) $point
}
puts "registers: [llength $registers] in [array size unit_points] units"

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# GROUP SITES
# Control units get several groups each, at the centres of a k-means split of their
# registers. Every unit's register centre must then lie within the reach of a group,
# and the groups left over go to the registers farthest from any group.
set control_quota {
  u_config_parser     4
  u_status_generator  4
  u_lag_accumulator   4
  u_tracker           4
  u_lag_correlator    2
}
set group_count 36

proc nearest {point sites} {
  set best ""
  set best_index -1
  set index 0
  foreach site $sites {
    set d [distance $point $site]
    if {$best eq "" || $d < $best} {
      set best $d
      set best_index $index
    }
    incr index
  }
  return [list $best_index $best]
}

proc split_points {points count} {
  # First centre nearest the mean, the next ones farthest from those chosen.
  set centres [list [lindex $points [lindex [nearest [mean_point $points] $points] 0]]]
  while {[llength $centres] < $count} {
    set far_point ""
    set far 0
    foreach point $points {
      set d [lindex [nearest $point $centres] 1]
      if {$d > $far} {
        set far $d
        set far_point $point
      }
    }
    lappend centres $far_point
  }
  for {set round 0} {$round < 10} {incr round} {
    array unset members
    foreach point $points {
      lappend members([lindex [nearest $point $centres] 0]) $point
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      lappend moved [expr {[info exists members($index)] ? [mean_point $members($index)] : [lindex $centres $index]}]
    }
    set centres $moved
  }
  return $centres
}

set sites {}
set site_reasons {}
foreach {unit quota} $control_quota {
  if {![info exists unit_points($unit)]} {
    error "control unit $unit has no registers"
  }
  foreach site [split_points $unit_points($unit) $quota] {
    lappend sites $site
    lappend site_reasons "control $unit"
  }
}

set units_by_size [lsort -command {apply {{a b} {expr {[llength $::unit_points($b)] - [llength $::unit_points($a)]}}}} [array names unit_points]]
foreach unit $units_by_size {
  set unit_centre($unit) [mean_point $unit_points($unit)]
  if {[lindex [nearest $unit_centre($unit) $sites] 1] > $spare_reach} {
    lappend sites $unit_centre($unit)
    lappend site_reasons "reach $unit"
  }
}

while {[llength $sites] < $group_count} {
  set far_point ""
  set far 0
  foreach point $registers {
    set d [lindex [nearest $point $sites] 1]
    if {$d > $far} {
      set far $d
      set far_point $point
    }
  }
  lappend sites $far_point
  lappend site_reasons [format "fill, %.1f um from a group" $far]
}
if {[llength $sites] > $group_count} {
  error "the reach of $spare_reach um needs [llength $sites] groups, more than $group_count"
}

# ROWS
# Fixed cells (taps, macros) are recorded per row as occupied site spans, so that
# the groups go only where the rows are free.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![info exists row_spans($y)]} {
    lappend row_ys $y
    set row_spans($y) {}
    set row_taken($y) {}
  }
  lappend row_spans($y) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer $row_ys]

proc occupy {x0 x1 y0 y1} {
  foreach y $::row_ys {
    if {$y < $y1 && $y + $::row_height > $y0} {
      lappend ::row_taken($y) [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    occupy [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }
}

proc row_free {y x0 x1} {
  if {![info exists ::row_spans($y)]} {
    return 0
  }
  set inside 0
  foreach span $::row_spans($y) {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span $::row_taken($y) {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc row_orient {y x} {
  foreach span $::row_spans($y) {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return [lindex $span 2]
    }
  }
  error "no row at $x $y"
}

# GROUP CONTENT
# Kinds that the netlist already uses, for small control changes. The 2:1 mux is
# AO22 with one of the inverters on its select, since the library has no mux cell.
# Inputs of the NAND gates sit on the high tie, every other input on the low one.
set spare_kinds {
  {inv       INVx1_ASAP7_75t_L   3 lo}
  {nand2     NAND2x1_ASAP7_75t_L 2 hi}
  {nor2      NOR2x1_ASAP7_75t_L  2 lo}
  {aoi21     AOI21x1_ASAP7_75t_L 1 lo}
  {oai21     OAI21x1_ASAP7_75t_L 1 lo}
  {aoi22     AOI22x1_ASAP7_75t_L 1 lo}
  {mux2      AO22x1_ASAP7_75t_L  1 lo}
  {xor2      XOR2x1_ASAP7_75t_L  1 lo}
  {xnor2     XNOR2x1_ASAP7_75t_L 1 lo}
  {hold_buf  BUFx2_ASAP7_75t_L   1 lo}
  {drive_buf BUFx4_ASAP7_75t_L   1 lo}
  {flop      SDFHx1_ASAP7_75t_L  2 lo}
}
set group_cells {}
foreach kind $spare_kinds {
  lassign $kind name master count tie
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list ${name}_$index $master $tie]
  }
}
lappend group_cells {tie_lo TIELOx1_ASAP7_75t_L {}} {tie_hi TIEHIx1_ASAP7_75t_L {}}

# Two rows, widest cells first, each to the shorter row.
set cell_rows {{} {}}
set row_widths {0 0}
foreach cell [lsort -decreasing -command {apply {{a b} {
    expr {[[$::database findMaster [lindex $a 1]] getWidth] - [[$::database findMaster [lindex $b 1]] getWidth]}}}} $group_cells] {
  set master [$database findMaster [lindex $cell 1]]
  if {$master eq "NULL"} {
    error "no master [lindex $cell 1]"
  }
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lset cell_rows $row [concat [lindex $cell_rows $row] [list $cell]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]
set group_margin [expr {2 * $site_width}]

# PLACEMENT
# Each group goes to the free two-row spot nearest its site, on the site grid.
# Rows are tried by their distance from the site, and in each row the places
# outward from the site's column, until no nearer spot can be left.
proc place_group {site} {
  lassign $site site_x site_y
  set target_x [expr {round($site_x * $::dbu - $::group_width / 2.0)}]
  set ::target_y [expr {round($site_y * $::dbu - $::row_height)}]
  set target_y $::target_y
  set best ""
  set best_cost 0
  foreach y [lsort -command {apply {{a b} {expr {abs($a - $::target_y) - abs($b - $::target_y)}}}} $::row_ys] {
    set dy [expr {abs($y - $target_y)}]
    if {$best ne "" && $dy >= $best_cost} {
      break
    }
    set upper [expr {$y + $::row_height}]
    foreach span $::row_spans($y) {
      lassign $span row_x0 row_x1
      set column [expr {$row_x0 + round(double($target_x - $row_x0) / $::site_width) * $::site_width}]
      for {set step 0} {$best eq "" || $dy + $step * $::site_width < $best_cost} {incr step} {
        set tried 0
        foreach x [lsort -unique [list [expr {$column - $step * $::site_width}] [expr {$column + $step * $::site_width}]]] {
          if {$x < $row_x0 || $x + $::group_width > $row_x1} {
            continue
          }
          incr tried
          set x0 [expr {$x - $::group_margin}]
          set x1 [expr {$x + $::group_width + $::group_margin}]
          if {[row_free $y $x0 $x1] && [row_free $upper $x0 $x1]} {
            set cost [expr {$dy + abs($x - $target_x)}]
            if {$best eq "" || $cost < $best_cost} {
              set best [list $x $y]
              set best_cost $cost
            }
          }
        }
        if {$tried == 0 && ($column - $step * $::site_width < $row_x0) && ($column + $step * $::site_width + $::group_width > $row_x1)} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free spot for a spare group near $site"
  }
  return $best
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "[$inst getName] has no output"
}

set placed_count 0
set group_points {}
set report [open $report_dir/4_spare_cells.rpt w]
puts $report [format "%-5s %9s %9s  %s" group x_um y_um reason]
for {set group 0} {$group < [llength $sites]} {incr group} {
  set prefix [format "spare_g%02d" $group]
  lassign [place_group [lindex $sites $group]] x y
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  for {set row 0} {$row < 2} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    set cell_x $x
    foreach cell [lindex $cell_rows $row] {
      lassign $cell suffix master_name tie
      set master [$database findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient [row_orient $row_y $cell_x]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      switch $suffix {
        tie_lo { [output_pin $inst] connect $low_net }
        tie_hi { [output_pin $inst] connect $high_net }
        default {
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
              $pin connect [expr {$tie eq "hi" ? $high_net : $low_net}]
            }
          }
        }
      }
      # A flop under dont-touch stops the tree builder, so only the gates get it.
      if {$master_name ne "SDFHx1_ASAP7_75t_L"} {
        $inst setDoNotTouch 1
      }
      set cell_x [expr {$cell_x + [$master getWidth]}]
      incr placed_count
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  occupy [expr {$x - $group_margin}] [expr {$x + $group_width + $group_margin}] $y [expr {$y + 2 * $row_height}]
  set placed_site [list [expr {($x + $group_width / 2.0) / $dbu}] [expr {double($y + $row_height) / $dbu}]]
  lappend group_points $placed_site
  puts $report [format "%-5s %9.2f %9.2f  %s, %.1f um from its site" [format g%02d $group] {*}$placed_site \
    [lindex $site_reasons $group] [distance $placed_site [lindex $sites $group]]]
}
global_connect

# REACH
puts $report ""
puts $report [format "%-36s %9s %9s %9s" unit registers centre_x nearest_um]
set far_units {}
foreach unit [lsort [array names unit_points]] {
  set d [lindex [nearest $unit_centre($unit) $group_points] 1]
  puts $report [format "%-36s %9d %9.1f %9.1f" $unit [llength $unit_points($unit)] [lindex $unit_centre($unit) 0] $d]
  if {$d > $spare_reach} {
    lappend far_units $unit
  }
}
set far_registers 0
foreach point $registers {
  if {[lindex [nearest $point $group_points] 1] > $spare_reach} {
    incr far_registers
  }
}
close $report

set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    incr cell_count
  }
}
set spare_logic [expr {$placed_count - 2 * [llength $sites]}]
puts [format "spare groups %d, spare cells %d and ties %d, %.2f%% of %d cells" [llength $sites] $spare_logic \
  [expr {2 * [llength $sites]}] [expr {100.0 * $spare_logic / $cell_count}] $cell_count]
puts [format "registers beyond the reach of %.0f um: %d of %d" $spare_reach $far_registers [llength $registers]]
if {[llength $far_units] > 0} {
  error "units beyond the reach of any spare group: $far_units"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
