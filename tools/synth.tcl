# Synthesis of the block at the slow corner
set_thread_count $env(THREADS)

# Cells without a scan twin, cells too weak for the pins' access, and scan flops, which come in layout
read_liberty -dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_*} {*}$env(CELL_LIBS)
read_liberty {*}$env(MACRO_LIBS)

# Registers stay as written, so that they pair with the source and with the scan chains
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The reset synchronizers keep their borders, so that their test bypass is never merged into the logic they reset.
# We build each in place, because one shared build took its output to arrive late and every synchronous reset grew.
set_keep_hierarchy -in_place htg_reset_sync

read_rtl -top $env(DESIGN) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Clock gates stay as instantiated, also those held open
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset synchronizers' test bypass stays as instantiated
set_dont_touch [get_cells -hierarchical {*u_bypass *u_mode_inverter}]

synthesize -effort high -stages $env(STAGES_DIR)

write_netlist $env(NETLIST)
report_cell_usage > $env(REPORT_DIR)/synth_cells.rpt
report_design_area > $env(REPORT_DIR)/synth_area.rpt
report_checks -path_count 5 > $env(REPORT_DIR)/synth_timing.rpt
report_wns > $env(REPORT_DIR)/synth_wns.rpt
report_estimate > $env(REPORT_DIR)/synth_estimate.rpt
