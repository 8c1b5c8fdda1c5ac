source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/scan.tcl
read_stage 3_pdn
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Density a little over the starting utilization leaves the placer room near the RAMs.
set density 0.62

# A deskew RAM stands across the north half, and the wires that cross it have M6 alone over it.
# Global placement leaves out the strip behind it, where cells could reach the lane or the centre only across it,
# and the passages above and below it, where the other wires go round it.
set behind_ram 10.0
set passage 12.0
set top [microns [[[ord::get_db_block] getCoreArea] yMax]]
foreach ram [find_instances "u_front/g_lane*/u_deskew/u_ram/u_macro"] {
  set box [$ram getBBox]
  set left [expr {[microns [$box xMin]] - $pin_edge_halo}]
  set right [expr {[microns [$box xMax]] + $pin_edge_halo}]
  set bottom [expr {[microns [$box yMin]] - $macro_halo}]
  set ceiling [expr {[microns [$box yMax]] + $macro_halo}]
  if {[$ram getOrient] eq "MY"} {
    create_blockage -soft -region [list [expr {$left - $behind_ram}] $bottom $left $ceiling]
  } else {
    create_blockage -soft -region [list $right $bottom [expr {$right + $behind_ram}] $ceiling]
  }
  create_blockage -soft -region [list $left [expr {$bottom - $passage}] $right $bottom]
  create_blockage -soft -region [list $left $ceiling $right $top]
}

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
