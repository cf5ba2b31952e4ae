source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 4_spare_cells 5_detail_place
load_checkpoint
estimate_parasitics -placement

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, and a net under case analysis
# keeps all its loads in repair. The hold is lifted while its tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# REPAIR
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/5_detail_place_$net.rpt
}

# THRESHOLD MIX
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts [format "cells %d, SLVT %d (%.1f%%)" $cell_count $slvt_count $slvt_share]
if {$slvt_share > $slvt_limit} {
  error "SLVT cells exceed $slvt_limit% of the cells"
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/5_setup_paths.rpt
report_design_area
if {![check_setup -unconstrained_endpoints]} {
  error "unconstrained endpoints after placement"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
