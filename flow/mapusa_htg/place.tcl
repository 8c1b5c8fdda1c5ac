source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/scan.tcl
read_stage 3_pdn
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Density a little over the starting utilization leaves the placer room near the RAMs.
set density 0.62

# First pass, then the chains by location, then a second pass with the chains in
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
stitch_scan_chains
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1 -incremental

# A buffer at every port, then buffers for slew, load and fan-out, scan_en's tree among them
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair on placement parasitics, before the clock tree
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack $::env(REPORT_DIR)/4_place_clock_slack.rpt
report_timing_paths $::env(REPORT_DIR)/4_place_paths.rpt
report_utilization $::env(REPORT_DIR)/4_place_utilization.rpt
report_thresholds $::env(REPORT_DIR)/4_place_thresholds.rpt $slvt_limit

write_stage 4_place
write_verilog $::env(BUILD_DIR)/4_place.v
