source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 8_detail_route 9_eco
set ::clock_tree_built 1
load_checkpoint

write_db $::env(OUT_DB)
