source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {IN_DB REPORT CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file exists $::env(IN_DB)]} {
  error "database $::env(IN_DB) is missing"
}

# Setup is read at SS and hold at FF, one corner a session as sign-off does, since the
# port budgets count from that corner's own mean clock arrival. The SS session keeps its
# rows beside the report, and the FF session adds its own and writes the report.
set corner $::env(CORNER)
set checks {ss setup ff hold}
if {![dict exists $checks $corner]} {
  error "CORNER is $corner, expected one of [dict keys $checks]"
}
set check [dict get $checks $corner]
set setup_rows [file rootname $::env(REPORT)]_setup.txt

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Once the clock tree is built, clk drives buffers alone.
set repeater {^(BUF|HB|INV|CKBUF|CKINV)}
set ::clock_tree_built 1
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {![regexp $repeater [[[$pin getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}

# MODES
# Each mode has its constraints and a scene of this corner. The parasitics are read
# once every scene exists, and the constraints after them, so that the port budgets
# count from the clock arrivals.
set mode_sdc(func) $::env(SDC_FUNC)
set mode_sdc(shift) $::env(SDC_SHIFT)
set scene(func) $corner
set scene(shift) shift_$corner
set_mode func
set_mode shift
define_scene $scene(shift) -mode shift -liberty [corner_libraries $corner]

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  set_wire_values
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

foreach mode {func shift} {
  read_sdc -mode $mode $mode_sdc($mode)
}
set_mode func

# TREES
# A register tree is named by the names of its source registers in the block's own
# terms (core_name in the settings), whose capture must take each of the listed
# values. Buffers and inverters on the way count as levels, and every other cell pin
# reached is a sink. The scan pins are left out of register trees, because the chain
# links are no part of the broadcast.
set scan_pins {SI SE}
set reset_copy_count 13                 ;# one per unit group, as in the RTL
set reset_copies {}
for {set copy 0} {$copy < $reset_copy_count} {incr copy} {
  lappend reset_copies $copy
}
set register_trees [list \
  {freeze to gates}    {^u_lag_correlator\.rows\[(\d+)\]\.halves\[\d+\]\.hold_copy\$}         {0 1 2 3} \
  {freeze to products} {^u_lag_correlator\.rows\[(\d+)\]\.halves\[\d+\]\.zero_copy\$}         {0 1 2 3} \
  {antenna sample}     {^u_lag_correlator\.rows\[(\d+)\]\.halves\[\d+\]\.antenna_copy\[\d+\]\$} {0 1 2 3} \
  {reference stages}   {^u_lag_correlator\.rows\[(\d+)\]\.reference_delay\[\d+\]\$}          {0 1 2 3} \
  {reset stages}       {^u_reset_tree\.(pin_reset|tree_reset)\$}                            {pin_reset tree_reset} \
  {reset copies}       {^u_reset_tree\.rst\[(\d+)\]\$}                                      $reset_copies \
]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {pin} {
  return "[plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
}

proc output_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  return $nets
}

proc input_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Walks forward from the given nets and returns {depth fanout sinks}, leaving out
# sink pins named in skip.
proc walk {nets skip label} {
  set depth 0
  set fanout 0
  set sinks {}
  set front [lmap net $nets {list $net 0}]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net level
      if {$level > 64} {
        error "$label: more than 64 buffer levels, a loop of buffers"
      }
      set loads [input_loads $net]
      set fanout [expr {max($fanout, [llength $loads])}]
      foreach pin $loads {
        set inst [$pin getInst]
        if {[regexp $::repeater [[$inst getMaster] getName]]} {
          foreach out [output_nets $inst] {
            lappend next [list $out [expr {$level + 1}]]
          }
        } elseif {[lsearch -exact $skip [[$pin getMTerm] getName]] < 0} {
          lappend sinks $pin
          set depth [expr {max($depth, $level)}]
        }
      }
    }
    set front $next
  }
  return [list $depth $fanout $sinks]
}

# Walks back from a sink pin through buffers and inverters and returns
# {driver levels fanout}, the driver being a pin or a port.
proc walk_back {pin} {
  set levels 0
  set fanout 0
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set fanout [expr {max($fanout, [llength [input_loads $net]])}]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        set driver $port
      }
    }
    if {$driver eq ""} {
      error "[pin_name $pin]: net [$net getName] has no driver"
    }
    if {[catch {$driver getInst} inst] || ![regexp $::repeater [[$inst getMaster] getName]]} {
      return [list $driver $levels $fanout]
    }
    if {[incr levels] > 64} {
      error "[pin_name $pin]: more than 64 buffer levels, a loop of buffers"
    }
    set net ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  error "[pin_name $pin] is not connected"
}

# Worst slack of the paths through any sink at one scene, with the sink on that path.
proc worst_through {sinks delay scene label} {
  set names {}
  set sta_pins {}
  foreach pin $sinks {
    set name [pin_name $pin]
    set sta_pin [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    if {$sta_pin eq "" || $sta_pin eq "NULL"} {
      error "$label: timing has no pin $name"
    }
    dict set names [get_full_name $sta_pin] $name
    lappend sta_pins $sta_pin
  }
  set worst ""
  foreach path [find_timing_paths -through $sta_pins -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set sink ""
      foreach point [get_property $path points] {
        set point_name [get_full_name [get_property $point pin]]
        if {[dict exists $names $point_name]} {
          set sink [dict get $names $point_name]
          break
        }
      }
      set worst [list $slack $sink]
    }
  }
  if {$worst eq ""} {
    error "$label: no timed path through its [llength $sinks] sinks at scene $scene"
  }
  return $worst
}

set insts [$block getInsts]
set rows {}

proc add_row {tree mode sources sinks depth fanout} {
  set delay [expr {$::check eq "setup" ? "max" : "min"}]
  set worst [worst_through $sinks $delay $::scene($mode) "tree '$tree'"]
  lappend ::rows [list $tree $mode $sources [llength $sinks] $depth $fanout {*}$worst]
}

foreach {tree pattern expected} $register_trees {
  set sources {}
  set found {}
  foreach inst $insts {
    if {[regexp $pattern [core_name [$inst getName]] -> value]} {
      lappend sources $inst
      lappend found $value
    }
  }
  if {[llength $sources] == 0} {
    error "tree '$tree': no register matches $pattern"
  }
  set found [lsort -unique $found]
  if {$found ne [lsort -unique $expected]} {
    error "tree '$tree': registers found for [join $found { }], not for each of [join $expected { }]"
  }

  set depth 0
  set fanout 0
  set sinks {}
  foreach source $sources {
    lassign [walk [output_nets $source] $scan_pins "tree '$tree'"] source_depth source_fanout source_sinks
    if {[llength $source_sinks] == 0} {
      error "tree '$tree': [plain [$source getName]] reaches no sink"
    }
    set depth [expr {max($depth, $source_depth)}]
    set fanout [expr {max($fanout, $source_fanout)}]
    lappend sinks {*}$source_sinks
  }
  add_row $tree func [llength $sources] $sinks $depth $fanout
}

# CLOCK GATE ENABLES
# Each ENA pin is traced back through buffers and inverters to the logic that
# makes the enable.
set enable_pins {}
foreach inst $insts {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm ENA]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "clock gate [plain [$inst getName]] has no enable"
    }
    lappend enable_pins $pin
  }
}
if {[llength $enable_pins] == 0} {
  error "tree 'clock gate enables': no ICG cell found"
}
set drivers {}
set depth 0
set fanout 0
foreach pin $enable_pins {
  lassign [walk_back $pin] driver levels net_fanout
  dict set drivers $driver 1
  set depth [expr {max($depth, $levels)}]
  set fanout [expr {max($fanout, $net_fanout)}]
}
add_row {clock gate enables} func [dict size $drivers] $enable_pins $depth $fanout

# SCAN ENABLE
# Timed in the shift mode, where scan_en is data with its own budget. Every SE pin
# of the design must hang on this tree, but those of the spare flops, which are tied
# low with their other inputs and must stay so.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "tree 'scan enable': no port scan_en"
}
lassign [walk [list [$port getNet]] {} "tree 'scan enable'"] depth fanout sinks
set se_pins 0
set spare_se_pins 0
foreach inst $insts {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_se_pins
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne [regsub {_flop_\d+$} [$inst getName] _lo]} {
      error "tree 'scan enable': [$inst getName]/SE is not on its group's low tie"
    }
  } else {
    incr se_pins
  }
}
set se_sinks [llength [lsearch -all -inline [lmap pin $sinks {[$pin getMTerm] getName}] SE]]
if {$se_pins == 0 || $se_sinks != $se_pins} {
  error "tree 'scan enable': reaches $se_sinks of the $se_pins SE pins"
}
puts "scan enable: $se_sinks SE pins on the tree, $spare_se_pins spare flop SE pins tied low"
add_row {scan enable} shift 1 $sinks $depth $fanout

# SETUP ROWS
if {$check eq "setup"} {
  file mkdir [file dirname $setup_rows]
  set handle [open $setup_rows w]
  puts $handle [list $::env(IN_DB) $parasitics]
  foreach row $rows {
    puts $handle $row
  }
  close $handle
  puts "setup at $corner of [llength $rows] trees written to $setup_rows"
  exit
}

# REPORT
# The trees are found again in this session, and must match those of the setup rows.
if {![file exists $setup_rows]} {
  error "$setup_rows is missing, the SS session writes it"
}
set handle [open $setup_rows]
set setup_lines [split [string trim [read $handle]] \n]
close $handle
if {[lindex $setup_lines 0] ne [list $::env(IN_DB) $parasitics]} {
  error "$setup_rows comes from [lindex $setup_lines 0], not from this database and parasitics"
}
if {[llength $setup_lines] - 1 != [llength $rows]} {
  error "$setup_rows holds [expr {[llength $setup_lines] - 1}] trees, this session found [llength $rows]"
}

set lines {}
lappend lines "Broadcast and enable trees of $::env(IN_DB), parasitics $parasitics"
lappend lines "Functional constraints [file tail $mode_sdc(func)], shift constraints [file tail $mode_sdc(shift)]"
lappend lines ""
lappend lines [format "%-20s %-6s %8s %6s %6s %7s %11s %11s" tree mode sources sinks levels fanout "setup SS" "hold FF"]
set sinks_lines {}
foreach row $rows setup_row [lrange $setup_lines 1 end] {
  lassign $row tree mode sources sinks levels fanout hold hold_pin
  if {[lrange $setup_row 0 5] ne [lrange $row 0 5]} {
    error "tree '$tree' is [lrange $row 1 5] here and [lrange $setup_row 1 5] in $setup_rows"
  }
  lassign [lrange $setup_row 6 7] setup setup_pin
  lappend lines [format "%-20s %-6s %8d %6d %6d %7d %11.1f %11.1f" $tree $mode $sources $sinks $levels $fanout $setup $hold]
  lappend sinks_lines [format "  %-20s %s, %s" $tree $setup_pin $hold_pin]
}
lappend lines ""
lappend lines "Levels are buffers and inverters between the source and the farthest sink. Fanout is the"
lappend lines "largest number of loads on one net of the tree. Slacks in ps are the worst setup slack at SS"
lappend lines "and hold slack at FF of the paths through a sink, in the mode that times the tree."
lappend lines ""
lappend lines "Worst sink of each tree, setup and hold:"
lappend lines {*}$sinks_lines

set handle [open $::env(REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
