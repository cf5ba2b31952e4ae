# Sourced into a session that holds the routed design with its parasitics, its
# constraints read after the tree was built, and the libraries of one corner.
# Writes to $clock_report_file when that is set, else to the log.

proc clock_pin_arrivals {pins} {
  set rows {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend rows [list [get_full_name $pin] $early $late]
  }
  return $rows
}

proc arrival_summary {label rows} {
  set count [llength $rows]
  set early [lsort -real [lmap row $rows {lindex $row 1}]]
  set late [lsort -real [lmap row $rows {lindex $row 2}]]
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  return [list $mean [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count \
    [lindex $early 0] [lindex $late 0] $mean [lindex $late end] [expr {[lindex $late end] - [lindex $early 0]}]]]
}

# CLOCKS
# Ideal clocks would give the arrivals of no tree at all.
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  error "no clock is defined"
}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    error "clock [get_property $clock name] is not propagated"
  }
}

# SINKS
# Registers are the clock pins of the kit's flops. Clock gates are left out, since
# the tree times them early on purpose, and so are the spare flops, whose clock
# pins are tied.
set register_pins {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match spare_* [get_full_name [get_property $pin instance]]]} {
    continue
  }
  if {[lsearch -exact $macro_masters $master] >= 0} {
    lappend sram_pins $pin
  } elseif {![string match ICG* $master]} {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  error "no register clock pins found"
}
if {[llength $sram_pins] != 5} {
  error "expected five SRAM clock pins, found [llength $sram_pins]"
}

# ARRIVALS
set register_rows [clock_pin_arrivals $register_pins]
set sram_rows [clock_pin_arrivals $sram_pins]
lassign [arrival_summary registers $register_rows] register_mean register_line
lassign [arrival_summary SRAMs $sram_rows] sram_mean sram_line

set lines {}
set corner_name [expr {[info exists corner] ? $corner : "all loaded"}]
lappend lines "Clock arrivals in ps at the rising edge, derates included, corner $corner_name"
lappend lines ""
lappend lines [format "%-10s %6s %8s %8s %8s %8s %8s" sinks count "early" "late min" "mean" "late max" "spread"]
lappend lines $register_line
lappend lines $sram_line
lappend lines ""
lappend lines "SRAM clock pins against the mean register arrival"
foreach row $sram_rows {
  lassign $row name early late
  lappend lines [format "  %-48s %8.1f %+8.1f" $name $late [expr {$late - $register_mean}]]
}

# SRAMS AGAINST THEIR OWN REGISTERS
# The registers that launch into each SRAM and capture from it, found in the netlist.
source [file join [file dirname [info script]] sram_neighbours.tcl]
lappend lines ""
lappend lines "SRAM clock pins against their own registers (late arrivals)"
lappend lines [format "  %-48s %9s %8s %8s %8s %8s %8s" SRAM registers SRAM mean min max "SRAM-mean"]
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set sram_late [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set own {}
  foreach flop [sram_neighbours $inst] {
    lappend own [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
  }
  if {[llength $own] == 0} {
    error "no registers found around [$inst getName]"
  }
  set own [lsort -real $own]
  set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  lappend lines [format "  %-48s %9d %8.1f %8.1f %8.1f %8.1f %+8.1f" [string map {\\ {}} [$inst getName]] [llength $own] \
    $sram_late $own_mean [lindex $own 0] [lindex $own end] [expr {$sram_late - $own_mean}]]
}

lappend lines ""
lappend lines "Insertion delay (mean register arrival): [format %.1f $register_mean] ps"
lappend lines "Register skew (latest late less earliest early): [format %.1f [expr {[lindex [lsort -real [lmap row $register_rows {lindex $row 2}]] end] - [lindex [lsort -real [lmap row $register_rows {lindex $row 1}]] 0]}]] ps"

if {[info exists clock_report_file]} {
  set channel [open $clock_report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts "wrote $clock_report_file"
}
puts [join $lines \n]
report_clock_skew -setup
report_clock_skew -hold
