source [file join [file dirname [info script]] settings.tcl]
env_default IN_DB $::env(BUILD_DIR)/final.odb
env_default CORNER ss
set corner $::env(CORNER)
if {[lsearch -exact $corners $corner] < 0} {
  error "unknown corner $corner, expected one of $corners"
}

# The Liberty view of this corner is OUT_DB, and the other views go beside it.
env_default OUT_DB $::env(BUILD_DIR)/views/${design}_$corner.lib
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

# CONSTRAINTS
# The views take the functional constraints less set_driving_cell, since the
# timing model would add the port driver to every arc and the top brings its own.
set source [open $::env(SDC_FUNC)]
set lines [split [read $source] \n]
close $source
set view_sdc $view_dir/${design}_views_$corner.sdc
set target [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $view_sdc

# PARASITICS
# The kit has one set of extraction rules, so both corners read the parasitics
# that the slow session extracts.
set spef $::env(BUILD_DIR)/final.spef
if {$corner eq "ss"} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {![file exists $spef]} {
  error "$spef is missing, the slow corner writes it"
}
read_spef $spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_DB)

# CLOCK REPORT
set clock_report_file $report_dir/10_clock_$corner.rpt
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

# SUMMARY
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_limits_$corner.rpt

# LAYOUT VIEW AND CONSTRAINTS
# The abstract and the constraints are the same at every corner, so the slow
# session writes them.
if {$corner eq "ss"} {
  write_abstract_lef $view_dir/$design.lef

  # The abstract marks the notch as an obstruction on every layer. M8 and M9 belong to
  # the chip's grid, which runs over the whole block, so their obstructions are dropped.
  set lef_file [open $view_dir/$design.lef]
  set lef_lines [split [read $lef_file] "\n"]
  close $lef_file
  set lef_file [open $view_dir/$design.lef w]
  set in_obstruction 0
  set layer ""
  foreach line $lef_lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer in {M8 M9}} {
        continue
      }
    }
    if {$in_obstruction && $layer in {M8 M9} && [regexp {^\s*RECT} $line]} {
      continue
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    puts $lef_file $line
  }
  close $lef_file
  file copy -force $::env(SDC_FUNC) $view_dir/${design}_func.sdc
  file copy -force $::env(SDC_SHIFT) $view_dir/${design}_shift.sdc
}
