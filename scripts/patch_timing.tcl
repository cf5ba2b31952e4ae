source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {IN_DB SPEF MAP REPORT CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {IN_DB SPEF MAP} {
  if {![file exists $::env($name)]} {
    error "$name $::env($name) is missing"
  }
}

# One corner a session: setup at SS, hold at FF.
set corner $::env(CORNER)
set checks {ss {setup max slack_max} ff {hold min slack_min}}
if {![dict exists $checks $corner]} {
  error "CORNER is $corner, expected one of [dict keys $checks]"
}
lassign [dict get $checks $corner] check delay property

source $platform/liberty_suppressions.tcl
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC_FUNC)

# PATCH CELLS
set handle [open $::env(MAP)]
set header [split [gets $handle] ,]
set patch_column [lsearch -exact $header patch_instance]
set spare_column [lsearch -exact $header spare]
if {$patch_column < 0 || $spare_column < 0} {
  error "$::env(MAP) has no patch_instance or spare column"
}
set rows {}
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  lappend rows [list [lindex $fields $patch_column] [lindex $fields $spare_column]]
}
close $handle
if {[llength $rows] == 0} {
  error "$::env(MAP) lists no patch cell"
}

# Worst slack through each cell's output, and through each flop's data pin.
set lines {}
set worst ""
foreach row [lsort -index 0 $rows] {
  lassign $row patch spare
  set inst [get_cells -quiet $spare]
  if {[llength $inst] == 0} {
    error "$spare of $patch is not in $::env(IN_DB)"
  }
  set pins [get_pins -quiet $spare/QN]
  if {[llength $pins] > 0} {
    set pin [get_pins $spare/D]
  } else {
    set pin [get_pins -quiet $spare/Y]
  }
  if {[llength $pin] == 0} {
    error "$spare has no Y or D pin"
  }
  set slack [get_property $pin $property]
  if {$slack eq "INF" || $slack eq "inf" || $slack eq ""} {
    error "no $check path through [get_full_name $pin]"
  }
  set slack_ps [expr {double($slack)}]
  if {$worst eq "" || $slack_ps < [lindex $worst 0]} {
    set worst [list $slack_ps $patch [get_full_name $pin]]
  }
  lappend lines [format "%-18s %-22s %-4s %9.1f" $patch $spare [lindex [split [get_full_name $pin] /] end] $slack_ps]
}

set report [open $::env(REPORT) w]
puts $report "Patch cells: worst $check slack at [string toupper $corner] through each cell (ps), functional mode, [file tail $::env(SPEF)]"
puts $report [format "%-18s %-22s %-4s %9s" patch spare pin slack]
foreach line $lines {
  puts $report $line
}
puts $report [format "worst %s slack at %s: %.1f ps, %s at %s" $check [string toupper $corner] {*}$worst]
close $report
report_checks -path_delay $delay -through [get_pins [lindex $worst 2]] -format full_clock_expanded \
  -fields {cap slew fanout} -digits 1 >> $::env(REPORT)
puts [format "patch_timing: worst %s slack at %s %.1f ps" $check [string toupper $corner] [lindex $worst 0]]
