# Registers that launch into an SRAM's inputs or capture from its outputs, found by
# walking the netlist through combinational cells, at most depth_limit cells deep.
# Returns a list of flop instances (odb). The clock pin and clock gates are left out.
proc sram_neighbours {sram {depth_limit 8}} {
  set found [dict create]
  foreach direction {in out} {
    set frontier {}
    foreach pin [$sram getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [[$pin getMTerm] getName] eq "clk"} {
        continue
      }
      if {($direction eq "in" && [$pin isInputSignal]) || ($direction eq "out" && [$pin isOutputSignal])} {
        lappend frontier $net
      }
    }
    set visited [dict create]
    for {set depth 0} {$depth <= $depth_limit && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $visited [$net getName]] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        dict set visited [$net getName] 1
        foreach pin [$net getITerms] {
          set inst [$pin getInst]
          if {$inst eq $sram} {
            continue
          }
          set toward [expr {$direction eq "in" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
          if {!$toward} {
            continue
          }
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          if {[$master isSequential]} {
            dict set found [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL"} {
              continue
            }
            if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
              lappend next $other_net
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
}
