source [file join [file dirname [info script]] settings.tcl]
env_default IN_DB $::env(BUILD_DIR)/final.odb
env_default CORNER ss
set corner $::env(CORNER)
if {[lsearch -exact $corners $corner] < 0} {
  error "unknown corner $corner, expected one of $corners"
}

# MODE
# The functional views come first, since their slow session extracts the parasitics
# and writes the abstract. The shift views take the shift constraints alone.
env_default VIEW_MODE func
set mode $::env(VIEW_MODE)
switch $mode {
  func { set mode_sdc $::env(SDC_FUNC); set view_name ${design}_$corner }
  shift { set mode_sdc $::env(SDC_SHIFT); set view_name ${design}_shift_$corner }
  default { error "unknown VIEW_MODE $mode, expected func or shift" }
}

# The Liberty view of this corner is OUT_DB, and the other views go beside it.
env_default OUT_DB $::env(BUILD_DIR)/views/$view_name.lib
set view_dir [file dirname $::env(OUT_DB)]
file mkdir $view_dir
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# LIBRARIES
# One corner alone is loaded. With both, the fast view would take the slow
# clock-to-output times, which hides hold misses at the top.
set_thread_count $thread_count
source $platform/liberty_suppressions.tcl
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(IN_DB)

# PARASITICS
# The kit has one set of extraction rules, so both corners read the parasitics
# that the slow session extracts. They are read ahead of the constraints, so that
# the port budgets' reference pin is chosen on the routed clock arrivals.
set spef $::env(BUILD_DIR)/final.spef
if {$mode eq "func" && $corner eq "ss"} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {![file exists $spef]} {
  error "$spef is missing, the functional slow corner writes it"
}
read_spef $spef

# CONSTRAINTS
# The views take the mode's constraints less set_driving_cell, since the
# timing model would add the port driver to every arc and the top brings its own.
set source [open $mode_sdc]
set sdc_lines [split [read $source] \n]
close $source
set view_sdc $view_dir/${view_name}_views.sdc
set target [open $view_sdc w]
foreach line $sdc_lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
# A port load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# HAND-OFF CONSTRAINTS
# The mode's constraints for timing the block alone, driving cells kept, with the port
# budgets' reference written out as this session resolved it after the tree. A chip
# session has neither the sign-off's Tcl procedures nor the block's clock arrivals, so
# their source line is left out and no budget is counted again from the chip's clock.
set handoff_lines [list \
  "# $design $mode constraints at $corner_tag($corner): [file tail $mode_sdc] with the reference pin of" \
  "# the port budgets as the views stage resolved it on the routed layout at this corner." \
  "# Set clock_tree_built to 1 before reading, so that the clock is propagated." \
  ""]
set resolved_count 0
foreach line $sdc_lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
    set resolved {}
    foreach {key value} [set ::$name] {
      if {$key eq "-reference_pin"} {
        set value [get_full_name $value]
      }
      lappend resolved $key $value
    }
    if {[lsearch -exact $resolved -reference_pin] < 0} {
      error "at_mean_arrival $clock gave no reference pin after the tree in $mode_sdc: $resolved"
    }
    set line $indent[list set $name $resolved]
    puts "$mode port budgets at $corner: $resolved"
    incr resolved_count
  }
  if {![regexp {^\s*#} $line] && [regexp {\m(source|at_mean_arrival|mean_clock_arrival)\M} $line]} {
    error "[file tail $mode_sdc] has a line that the hand-off constraints cannot take as it is: $line"
  }
  lappend handoff_lines $line
}
if {$resolved_count == 0} {
  error "no port budget reference to resolve in $mode_sdc"
}
set target [open $view_dir/${design}_${mode}_$corner.sdc w]
puts -nonewline $target [join $handoff_lines \n]
close $target

# TIMING VIEW
write_timing_model -library_name $grade_library[string range $view_name [string length $design] end] -cell_name $design $::env(OUT_DB)

# OCV IN THE DELAY ARCS
# The timing model holds the derates in its setup and hold arcs but writes its
# clock-to-output and clock tree arcs at nominal delay, up to 18 ps off flat timing
# at SS. Those arcs are scaled here by the constraints' own derates, so the view
# carries the block's OCV in every arc. The early arcs are the groups with an sdf_cond.
foreach line $sdc_lines {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side value kind]} {
    set derate($side,$kind) $value
  }
}
foreach side {early late} {
  if {![info exists derate($side,cell)] || ![info exists derate($side,net)] || $derate($side,cell) != $derate($side,net)} {
    error "the views need one $side derate for cells and nets alike in $mode_sdc"
  }
  set derate($side) $derate($side,cell)
}

set handle [open $::env(OUT_DB)]
set liberty [split [read -nonewline $handle] \n]
close $handle
set scaled {}
set factor ""
set table_count 0
foreach line $liberty {
  if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set arc_type ""
    set early 0
    set group_tables 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> arc_type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    if {$group_tables > 0} {
      error "an sdf_cond follows the delay tables of its arc in $::env(OUT_DB)"
    }
    set early 1
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
    switch $arc_type {
      rising_edge - falling_edge { set factor [expr {$early ? $derate(early) : $derate(late)}] }
      max_clock_tree_path { set factor $derate(late) }
      min_clock_tree_path { set factor $derate(early) }
      default { error "delay table in an arc of type '$arc_type' in $::env(OUT_DB), which the views cannot derate" }
    }
    incr group_tables
    incr table_count
  } elseif {$factor ne "" && [regexp {^\s*\}} $line]} {
    set factor ""
  } elseif {$factor ne "" && [regexp {"([^"]*)"} $line -> values]} {
    set values_scaled [join [lmap value [split $values ,] {format %.2f [expr {$value * $factor}]}] ,]
    set line [string map [list "\"$values\"" "\"$values_scaled\""] $line]
  }
  lappend scaled $line
}
if {$table_count == 0} {
  error "no clock-to-output or clock tree arc found in $::env(OUT_DB)"
}
set handle [open $::env(OUT_DB) w]
puts $handle [join $scaled \n]
close $handle
puts "derated $table_count delay tables by $derate(early) and $derate(late)"

# CLOCK REPORT
# The tree is the same in both modes, so the functional sessions report it.
if {$mode eq "func"} {
  set clock_report_file $report_dir/10_clock_$corner.rpt
  source [file join [file dirname [info script]] .. scripts clock_report.tcl]
}

# SUMMARY
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_limits_$view_name.rpt

# HAND-OFF SLACKS
# The hand-off constraints keep the port driving cells, so they are added here, after
# the views are written, and the worst slacks are reported again for check_handoff_sdc.
# The router's own delay settings for a plain timer's reading stand in tools/.
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    uplevel #0 $line
  }
}
source [file join [file dirname [info script]] .. tools plain_timing.tcl]
foreach side {max min} {
  puts "hand-off constraints: worst slack $side [format %.2f [worst_slack -$side]]"
}

# LAYOUT VIEW
# The abstract is the same at every corner and mode, so the functional slow session
# writes it.
if {$mode eq "func" && $corner eq "ss"} {
  # The abstract writer blocks the whole bounding box, notch included. Its obstructions
  # are clipped to the die outline of the DEF beside the database, and M8 and M9 are
  # left free over the whole block for the chip's grid.
  set lef $view_dir/$design.lef
  set box_lef $view_dir/${design}_box.lef
  file delete -force $lef
  write_abstract_lef $box_lef
  set layout_def [file rootname $::env(IN_DB)].def
  if {![file exists $layout_def]} {
    error "$layout_def is missing, and the abstract is clipped to its outline"
  }
  puts [exec python3 [file join [file dirname [info script]] .. scripts clip_abstract.py] \
    $box_lef $lef --def $layout_def --free-layers M8 M9]
}
