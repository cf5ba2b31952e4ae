source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 3_global_place 4_scan_stitch
load_checkpoint

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_prefix* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

# ORDER
# The flops are cut by x into groups of equal size, so chain i lies over the part
# of the width that holds scan_in[i] and scan_out[i]. Each chain runs north
# through the west half of its group and back south through the east half, in a
# serpentine over bands of four rows.
set band_height 1.08
proc serpentine {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $::band_height))}]
    if {$direction eq "south"} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# A chain must not end on a register whose D comes straight from an input port,
# since such a register may be the first stage of a synchronizer.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set flops [lsort -real -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set size [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  set group [lsort -real -index 1 [lrange $flops $start [expr {$start + $size - 1}]]]
  incr start $size
  set half [expr {$size / 2}]
  set insts [concat [serpentine [lrange $group 0 [expr {$half - 1}]] north] \
                    [serpentine [lrange $group $half end] south]]

  set last [expr {$size - 1}]
  while {$last >= 0 && [fed_by_port [lindex $insts $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain has no register that may end it"
  }
  set tail [lindex $insts $last]
  lappend chains [concat [lreplace $insts $last $last] [list $tail]]
}

# STITCHING
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Removes a net left without loads, with its driver if that is a buffer or a
# tie cell, and so on back along the tie that the RTL put on the scan outputs.
proc remove_dead_net {net} {
  set loads 0
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIEHI|TIELO|HB)} $master]} {
      return
    }
    set upstream {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend upstream [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach up $upstream {
      remove_dead_net $up
    }
  }
  odb::dbNet_destroy $net
}

set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set insts [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $insts {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $inst]
  }

  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie ne "NULL"} {
    remove_dead_net $tie
  }

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $insts]"
  foreach inst $insts {
    puts $chain_file [string map {\\ {}} [$inst getName]]
  }
  puts "chain $chain: [llength $insts] flops, ends on [[lindex $insts end] getName]"
}
close $chain_file

# CHECKS
estimate_parasitics -placement
report_worst_slack -max
report_tns
if {![check_setup -unconstrained_endpoints]} {
  error "unconstrained endpoints after stitching"
}

write_db $::env(OUT_DB)
