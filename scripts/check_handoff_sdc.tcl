source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {SDC CORNER NETLIST SPEF VIEW_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {SDC NETLIST SPEF VIEW_LOG} {
  if {![file exists $::env($name)]} {
    error "$::env($name) is missing"
  }
}
set corner $::env(CORNER)
if {[lsearch -exact $corners $corner] < 0} {
  error "unknown corner $corner, expected one of $corners"
}
set sdc $::env(SDC)
set sdc_name [file tail $sdc]

# Slacks must agree with the views session within this many ps.
set tolerance 1.0
set failures {}

# SIGN-OFF PROCEDURES
set handle [open $sdc]
set text [read $handle]
close $handle
# Comments may name them.
set text [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]
foreach word {source at_mean_arrival mean_clock_arrival} {
  set count [regexp -all "\\m$word\\M" $text]
  if {$count > 0} {
    lappend failures "$sdc_name names $word $count times"
  }
}
if {![regexp -- {-reference_pin} $text]} {
  lappend failures "$sdc_name gives the port budgets no reference pin"
}

# VIEWS SESSION SLACKS
# Those that the views session reports with the hand-off constraints, port drivers included.
set handle [open $::env(VIEW_LOG)]
set log [read $handle]
close $handle
foreach side {max min} {
  set found [regexp -all -inline -line "^hand-off constraints: worst slack $side (\\S+)\\s*$" $log]
  if {[llength $found] != 2 || ![string is double -strict [lindex $found 1]]} {
    error "$::env(VIEW_LOG) holds [expr {[llength $found] / 2}] readable worst $side slacks, expected one"
  }
  set view_slack($side) [lindex $found 1]
}

# DESIGN
# The routed netlist and its parasitics, in a timer without the sign-off installation.
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $design

# CONSTRAINTS
# Every message of the read counts, since a chip session would take the same file.
set ::clock_tree_built 1
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$code} {
  lappend failures "read_sdc stopped: $message"
}
foreach line [split $output \n] {
  if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
    lappend failures "read_sdc: $line"
  }
}

# SLACKS
set lines {}
lappend lines "Hand-off constraints $sdc_name at $corner in a plain timer, against the views session, in ps"
lappend lines ""
if {$code} {
  lappend lines "not timed, since the constraints did not load"
} else {
  read_spef $::env(SPEF)
  lappend lines [format "%-8s %10s %10s %11s" check timer views difference]
  foreach side {max min} check {setup hold} {
    set slack [worst_slack -$side]
    set difference [expr {$slack - $view_slack($side)}]
    lappend lines [format "%-8s %10.2f %10.2f %+11.2f" $check $slack $view_slack($side) $difference]
    if {abs($difference) > $tolerance} {
      lappend failures "worst $check slack [format %.2f $slack] differs from the views session's $view_slack($side) by more than $tolerance ps"
    }
  }
}
lappend lines ""
if {[llength $failures] > 0} {
  lappend lines "[llength $failures] failures:"
  foreach failure $failures {
    lappend lines "  $failure"
  }
} else {
  lappend lines "loads without a message, and both slacks within $tolerance ps"
}

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set handle [open $::env(REPORT) w]
  puts $handle [join $lines \n]
  close $handle
}
puts [join $lines \n]
if {[llength $failures] > 0} {
  error "$sdc_name fails the hand-off check at $corner"
}
