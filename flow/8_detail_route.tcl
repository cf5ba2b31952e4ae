source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 7_global_route 8_detail_route
set ::clock_tree_built 1
load_checkpoint

# ROUTE
# Nothing is routed above M7, whose straps are the supply pins of the block.
set bottom_routing_layer M2
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $report_dir/8_route_drc.rpt -verbose 1

# The checkpoint is written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)

# VIOLATIONS
set report [open $report_dir/8_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations violations are left after detailed routing"
}

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_detail_route.spef
read_spef $::env(BUILD_DIR)/8_detail_route.spef
report_worst_slack -max
report_tns
foreach corner $corners {
  set path [find_timing_paths -path_delay min -corner $corner]
  puts [format "worst hold slack at %s %.2f" $corner [get_property $path slack]]
}
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/8_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -corner ff -fields {fanout capacitance slew} -digits 1 > $report_dir/8_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_limits.rpt
