source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 2_pdn 3_global_place
load_checkpoint

# PLACEMENT
global_placement -timing_driven -density $place_density

# CHECKS
estimate_parasitics -placement
report_worst_slack -max
report_tns
check_setup -unconstrained_endpoints

write_db $::env(OUT_DB)
