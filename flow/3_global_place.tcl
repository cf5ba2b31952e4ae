source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 2_pdn 3_global_place
load_checkpoint

# PLACEMENT
global_placement -timing_driven -density $place_density

# CHECKS
# Cells are not on rows yet, so only the grid is checked here. The rails to
# each cell are checked after legalization.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/3_global_place_$net.rpt
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
if {![check_setup -unconstrained_endpoints]} {
  error "unconstrained endpoints after global placement"
}

write_db $::env(OUT_DB)
