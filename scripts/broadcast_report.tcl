source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {IN_DB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file exists $::env(IN_DB)]} {
  error "database $::env(IN_DB) is missing"
}
load_checkpoint
set block [ord::get_db_block]

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Once the clock tree is built, clk drives buffers alone.
set repeater {^(BUF|HB|INV|CKBUF|CKINV)}
set tree_built 1
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {![regexp $repeater [[[$pin getInst] getMaster] getName]]} {
    set tree_built 0
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# TREES
# Each tree is named by the plain names of its source registers. Buffers and inverters
# on the way count as levels, and every other cell pin reached is a sink. The scan pins
# are left out, because the chain links are no part of the broadcast.
set scan_pins {SI SE}
set all_rows {0 1 2 3}
set trees {
  {freeze to gates}     {^u_lag_correlator\.rows\[(\d+)\]\.halves\[\d+\]\.hold_copy\$}
  {freeze to products}  {^u_lag_correlator\.rows\[(\d+)\]\.halves\[\d+\]\.zero_copy\$}
  {antenna sample}      {^u_lag_correlator\.rows\[(\d+)\]\.halves\[\d+\]\.antenna_copy\[\d+\]\$}
  {reference stages}    {^u_lag_correlator\.rows\[(\d+)\]\.reference_delay\[\d+\]\$}
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc output_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc setup_slack {pin} {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set sta_pin [sta::find_pin $name]
  if {$sta_pin eq "" || $sta_pin eq "NULL"} {
    error "timing has no pin $name"
  }
  return [get_property $sta_pin slack_max]
}

# Walks one source register forward and returns {depth fanout sinks}.
proc walk {source} {
  set depth 0
  set fanout 0
  set sinks {}
  set front [lmap pin [output_pins $source] {list $pin 0}]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item driver level
      if {$level > 64} {
        error "[plain [$source getName]]: more than 64 buffer levels, a loop of buffers"
      }
      set loads {}
      foreach pin [[$driver getNet] getITerms] {
        if {[$pin isInputSignal]} {
          lappend loads $pin
        }
      }
      set fanout [expr {max($fanout, [llength $loads])}]
      foreach pin $loads {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::repeater $master]} {
          foreach out [output_pins $inst] {
            lappend next [list $out [expr {$level + 1}]]
          }
        } elseif {[lsearch -exact $::scan_pins [[$pin getMTerm] getName]] < 0} {
          lappend sinks $pin
          set depth [expr {max($depth, $level)}]
        }
      }
    }
    set front $next
  }
  return [list $depth $fanout $sinks]
}

set insts [$block getInsts]
set rows {}
foreach {tree pattern} $trees {
  set sources {}
  set found_rows {}
  foreach inst $insts {
    if {[regexp $pattern [plain [$inst getName]] -> row]} {
      lappend sources $inst
      lappend found_rows $row
    }
  }
  if {[llength $sources] == 0} {
    error "tree '$tree': no register matches $pattern"
  }
  set found_rows [lsort -integer -unique $found_rows]
  if {$found_rows ne $all_rows} {
    error "tree '$tree': registers found in rows $found_rows, not in each of $all_rows"
  }

  set depth 0
  set fanout 0
  set sink_count 0
  set worst_slack ""
  set worst_pin ""
  foreach source $sources {
    lassign [walk $source] source_depth source_fanout sinks
    if {[llength $sinks] == 0} {
      error "tree '$tree': [plain [$source getName]] reaches no sink"
    }
    set depth [expr {max($depth, $source_depth)}]
    set fanout [expr {max($fanout, $source_fanout)}]
    incr sink_count [llength $sinks]
    foreach pin $sinks {
      set slack [setup_slack $pin]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin "[plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
      }
    }
  }
  if {$worst_slack eq ""} {
    error "tree '$tree': no sink has a setup slack"
  }
  lappend rows [list $tree [llength $sources] $sink_count $depth $fanout $worst_slack $worst_pin]
}

# REPORT
set lines {}
lappend lines "Broadcast trees of $::env(IN_DB), parasitics $parasitics"
lappend lines ""
lappend lines [format "%-20s %8s %6s %6s %7s %11s" tree sources sinks levels fanout "slack (ps)"]
foreach row $rows {
  lassign $row tree sources sinks levels fanout slack
  lappend lines [format "%-20s %8d %6d %6d %7d %11.1f" $tree $sources $sinks $levels $fanout $slack]
}
lappend lines ""
lappend lines "Levels are buffers and inverters from the source register to the farthest sink. Fanout is"
lappend lines "the largest number of loads on one net of the tree. Slack is the worst setup slack at a sink pin."
lappend lines ""
lappend lines "Worst sink of each tree:"
foreach row $rows {
  lappend lines [format "  %-20s %s" [lindex $row 0] [lindex $row 6]]
}

file mkdir [file dirname $::env(REPORT)]
set handle [open $::env(REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
