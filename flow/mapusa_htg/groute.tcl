source $::env(BLOCK_DIR)/setup.tcl
read_stage_corners 5_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
# M1 holds the cells' pins, so wires start on M2
set routing_layers M2-M7
set_routing_layers -signal $routing_layers -clock M6-M7

# M2 gives room to the pins of the cells
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack $::env(REPORT_DIR)/6_groute_before_repair_clock_slack.rpt
report_clock_slack $::env(REPORT_DIR)/6_groute_before_repair_hold_slack.rpt min

# Repair on the routes, then the touched nets are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_groute_congestion_after_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_tree $::env(REPORT_DIR)/6_groute_clock_tree.rpt
report_clock_slack $::env(REPORT_DIR)/6_groute_clock_slack.rpt
report_clock_slack $::env(REPORT_DIR)/6_groute_hold_slack.rpt min
report_timing_paths $::env(REPORT_DIR)/6_groute_paths.rpt
report_utilization $::env(REPORT_DIR)/6_groute_utilization.rpt
report_thresholds $::env(REPORT_DIR)/6_groute_thresholds.rpt $slvt_limit

write_guides $::env(BUILD_DIR)/6_groute.guide
write_stage 6_groute
