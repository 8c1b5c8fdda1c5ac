source $::env(BLOCK_DIR)/setup.tcl
read_stage_corners 7_route
set ::clock_tree_built 1
read_constraints

# Every gap in the rows filled, each flavour of threshold with its own fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $::env(REPORT_DIR)/8_final_drc.rpt

report_utilization $::env(REPORT_DIR)/8_final_utilization.rpt
report_thresholds $::env(REPORT_DIR)/8_final_thresholds.rpt $slvt_limit
write_stage 8_final
write_verilog $::env(BUILD_DIR)/8_final.v

# Timing on extracted wires, after the database is written, since extraction drops the router's patches
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(BUILD_DIR)/8_final.spef
read_spef $::env(BUILD_DIR)/8_final.spef
report_clock_tree $::env(REPORT_DIR)/8_final_clock_tree.rpt
report_clock_slack $::env(REPORT_DIR)/8_final_clock_slack.rpt
report_clock_slack $::env(REPORT_DIR)/8_final_hold_slack.rpt min
report_timing_paths $::env(REPORT_DIR)/8_final_paths.rpt
