source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 9_eco final
set ::clock_tree_built 1
load_checkpoint

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FILL
# Every gap in the rows gets a filler, so that the wells run unbroken from tap
# to tap. Each flavour has its own fillers, which go beside cells of that flavour.
# Decaps are left out, since cells added after routing must not touch the wires.
set filler_masters {}
foreach flavour $flavours {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# The rows must now be covered exactly by cells, taps and fillers.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq $tap_master} {
    incr tap_count
  }
}
set uncovered [expr {($row_area - $cell_area) / $row_area}]
puts [format "rows %.1f um2, cells %.1f um2, taps %d" \
  [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $tap_count]
if {abs($uncovered) > 1e-6} {
  error [format "%.4f%% of the row area is not covered by exactly one cell" [expr {100 * $uncovered}]]
}
if {$tap_count == 0} {
  error "the taps are missing"
}

# Every signal port meets a buffer and nothing else.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
    continue
  }
  foreach pin [$net getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      lappend unbuffered [$bterm getName]
      break
    }
  }
}
if {[llength $unbuffered] > 0} {
  error "[llength $unbuffered] ports meet logic with no buffer between, such as [lrange $unbuffered 0 4]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/10_finish_$net.rpt
}

# OUTPUTS
# The database and the DEF are written before any extraction, which would drop
# the router's patches.
set stem [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $stem.def
write_verilog -remove_cells $filler_masters $stem.v
