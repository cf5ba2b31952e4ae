source [file join [file dirname [info script]] settings.tcl]
stage_checkpoints 6_cts 7_global_route
set ::clock_tree_built 1
load_checkpoint

# LAYERS
# The tree was built with the wire values of M5, so its nets stay on M5 and M6.
set clock_route_layers M5-M6
set_routing_layers -signal $signal_layers -clock $clock_route_layers

# ROUTE
global_route -congestion_report_file $report_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route, before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR
# Repairs run inside an incremental session, so that only the nets they touch
# are routed again.
set setup_margin 3
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repaired.rpt
write_guides $report_dir/7_route.guide
global_connect

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
foreach corner $corners {
  set path [find_timing_paths -path_delay min -corner $corner]
  puts [format "worst hold slack at %s %.2f" $corner [get_property $path slack]]
}
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -corner ff -fields {fanout capacitance slew} -digits 1 > $report_dir/7_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_limits.rpt
report_design_area

write_db $::env(OUT_DB)
