source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {SIDE MODE CORNER FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$side ni {flat view}} {
  error "SIDE is $side, expected flat or view"
}
switch $mode {
  func { set mode_sdc $::env(SDC_FUNC) }
  shift { set mode_sdc $::env(SDC_SHIFT) }
  default { error "MODE is $mode, expected func or shift" }
}
if {[lsearch -exact $corners $corner] < 0} {
  error "unknown corner $corner, expected one of $corners"
}

# The wrapper's clock port drives the view's pin load instead of the first tree buffer,
# and the view's tables are interpolated. Together they left up to 0.65 ps in the runs,
# and the clock-to-output arcs without derates were 8.5 ps off or more.
set tolerance 2.0

set port_groups {
  {antenna inputs} input  {ant0_* ant1_* ant2_* ant3_*}
  {reset}          input  {rst_n}
  {scan inputs}    input  {scan_in[*]}
  {stream outputs} output {out_tvalid out_tdata[*] out_tuser[*]}
  {scan outputs}   output {scan_out[*]}
}

# The scan enable is held at 0 in the functional mode and is data in the shift mode.
if {$mode eq "shift"} {
  lappend port_groups {scan enable} input {scan_en}
}
set figures(input) {setup hold}
set figures(output) {late early}
set labels {
  setup {latest input, ps before the edge}
  hold  {earliest input, ps after the edge}
  late  {clock to output, late}
  early {clock to output, early}
}

# LIBRARIES
# One corner alone, as the views are written.
source $platform/liberty_suppressions.tcl
foreach file [corner_libraries $corner] {
  read_liberty $file
}

# DESIGN
# The flat side is the routed layout with its parasitics. The view side is the timing
# view as one cell of a wrapper that has the block's ports.
if {$side eq "flat"} {
  foreach name {IN_DB SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      error "$name is not set or missing"
    }
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_db $::env(IN_DB)
  read_spef $::env(SPEF)
  set source_name [file tail $::env(IN_DB)]
  set sdc $mode_sdc
} else {
  foreach name {VIEW NETLIST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      error "$name is not set or missing"
    }
  }
  read_liberty $::env(VIEW)
  set source_name [file tail $::env(VIEW)]

  set handle [open $::env(NETLIST)]
  set netlist [read $handle]
  close $handle
  if {![regexp -indices "module\\s+$design\\s*\\(" $netlist start]} {
    error "no module $design in $::env(NETLIST)"
  }
  set body [string range $netlist [lindex $start 0] [string first endmodule $netlist [lindex $start 0]]]
  regexp {\((.*?)\);} $body -> port_list
  set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $body]
  set names {}
  set lines {}
  set connections {}
  foreach {all direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
  }
  if {[llength $names] != [llength [split [string map {" " "" "\n" ""} $port_list] ,]]} {
    error "read [llength $names] port declarations of $design in $::env(NETLIST), not one for each port"
  }
  set wrapper [file rootname $::env(FIGURES)]_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${design}_wrapper ([join $names {, }]);"
  puts $handle [join $lines \n]
  puts $handle "  $design u_block (\n[join $connections ,\n]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_wrapper

  # The view carries the block's derates in every arc, so the wrapper takes the
  # mode's constraints without them.
  set handle [open $mode_sdc]
  set sdc_lines [split [read $handle] \n]
  close $handle
  set sdc [file rootname $::env(FIGURES)]_wrapper.sdc
  set handle [open $sdc w]
  foreach line $sdc_lines {
    if {![regexp {^\s*set_timing_derate\M} $line]} {
      puts $handle $line
    }
  }
  close $handle
}
set ::clock_tree_built 1
read_sdc $sdc
set period [get_property [get_clocks clk] period]

# FIGURES
# Each figure is read at the port, from the clock edge at the clock port, so it does
# not depend on the port budgets or on where they are counted from. A port with no
# path returns nothing, and both sides must leave out the same number of ports.
proc port_figure {port figure} {
  set name [get_full_name $port]
  switch $figure {
    setup - hold {
      set path [find_timing_paths -from $port -path_delay [expr {$figure eq "setup" ? "max" : "min"}]]
      if {[llength $path] == 0} {
        return ""
      }
      set point [lindex [get_property $path points] 0]
      if {[get_full_name [get_property $point pin]] ne $name} {
        error "the $figure path from $name starts at [get_full_name [get_property $point pin]]"
      }
      set required [get_property $point required]
      return [expr {$figure eq "setup" ? $::period - $required : $required}]
    }
    late - early {
      set path [find_timing_paths -to $port -path_delay [expr {$figure eq "late" ? "max" : "min"}]]
      if {[llength $path] == 0} {
        return ""
      }
      return [get_property $path arrival]
    }
  }
}

# Every port with a path gives one figure, and a group with none is an error.
set results {}
foreach {group direction patterns} $port_groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "no port matches $patterns"
  }
  foreach key $figures($direction) {
    set count 0
    foreach port $ports {
      foreach value [port_figure $port $key] {
        lappend results [list $group $key [get_full_name $port] $value]
        incr count
      }
    }
    if {$count == 0} {
      error "no port of $group has a $key path"
    }
  }
}

# FLAT SIDE
if {$side eq "flat"} {
  set handle [open $::env(FIGURES) w]
  puts $handle [list $source_name $mode $corner]
  foreach result $results {
    puts $handle $result
  }
  close $handle
  puts "flat $mode figures of $source_name at $corner written to $::env(FIGURES)"
  exit
}

# COMPARISON
# Port by port. The table gives each group's worst figure on both sides and the
# largest difference of any one port.
if {![file exists $::env(FIGURES)]} {
  error "$::env(FIGURES) is missing, the flat side writes it"
}
set handle [open $::env(FIGURES)]
set flat_lines [split [string trim [read $handle]] \n]
close $handle
lassign [lindex $flat_lines 0] flat_name flat_mode flat_corner
if {$flat_mode ne $mode || $flat_corner ne $corner} {
  error "$::env(FIGURES) holds $flat_mode figures at $flat_corner, not $mode at $corner"
}
foreach line [lrange $flat_lines 1 end] {
  if {[llength $line] != 4} {
    error "unreadable line in $::env(FIGURES): $line"
  }
  lassign $line group key port value
  set flat($group,$key,$port) $value
  lappend flat_ports($group,$key) $port
}

set lines {}
lappend lines "Timing view $source_name against flat timing of $flat_name in $mode at $corner, in ps"
lappend lines ""
lappend lines [format "%-16s %-36s %6s %9s %9s %11s" group figure ports view flat difference]
set failures {}
foreach {group direction patterns} $port_groups {
  foreach key $figures($direction) {
    set view_values {}
    set flat_values {}
    set view_ports {}
    set largest 0.0
    foreach result $results {
      lassign $result result_group result_key port value
      if {$result_group ne $group || $result_key ne $key} {
        continue
      }
      lappend view_ports $port
      lappend view_values $value
      if {![info exists flat($group,$key,$port)]} {
        lappend failures "$group $key has no flat path at $port"
        continue
      }
      lappend flat_values $flat($group,$key,$port)
      set difference [expr {$value - $flat($group,$key,$port)}]
      if {abs($difference) > abs($largest)} {
        set largest $difference
      }
      if {abs($difference) > $tolerance} {
        lappend failures "$group $key at $port ([format %+.2f $difference])"
      }
    }
    if {![info exists flat_ports($group,$key)]} {
      error "$::env(FIGURES) has no $key figure for $group"
    }
    foreach port $flat_ports($group,$key) {
      if {$port ni $view_ports} {
        lappend failures "$group $key has no view path at $port"
      }
    }
    set pick [expr {$key eq "early" ? "min" : "max"}]
    lappend lines [format "%-16s %-36s %6d %9.2f %9.2f %+11.2f" $group [dict get $labels $key] \
      [llength $view_ports] [tcl::mathfunc::$pick {*}$view_values] [tcl::mathfunc::$pick {*}$flat_values] $largest]
  }
}
lappend lines ""
if {[llength $failures] > 0} {
  lappend lines "[llength $failures] port figures disagree by more than $tolerance ps or have no path on one side:"
  foreach failure $failures {
    lappend lines "  $failure"
  }
} else {
  lappend lines "every port figure within $tolerance ps"
}

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set handle [open $::env(REPORT) w]
  puts $handle [join $lines \n]
  close $handle
}
puts [join $lines \n]
if {[llength $failures] > 0} {
  error "the $mode view at $corner differs from flat timing by more than $tolerance ps"
}
