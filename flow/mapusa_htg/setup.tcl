# Block settings of mapusa_htg
foreach file {load query pins report} {
  source $::env(FLOW_DIR)/lib/$file.tcl
}
set_thread_count $::env(THREADS)

set design mapusa_htg
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Outline, fixed at RTL freeze (derived in the specification's Floorplan section)
set aspect_ratio 3.5
set start_utilization 0.52
set die_width 351.54
set die_height 100.44
set core_margin 1.35
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macros keep 1 um clear above and below, and 2 um at the sides for the access to their pins
set macro_halo 1.08
set pin_edge_halo 2.16

set slvt_limit 0.32

# The same cells that synthesis leaves out: no scan twin, or too weak to drive the wires of a strip this long
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Signals on M1 to M7, power on M8 and M9
set signal_layers M1-M7


# Hold slack kept in hand by every repair after the clock trees, for the fast corner and the wires to come
set hold_margin 15
