# Scan mode of mapusa_htg, shift and capture at 100 MHz, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
# The tester runs every clock port at 100 MHz. Shift pulses them together, and each capture pulses one
# clock domain alone, so no edge launches and captures a path between two domains.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk0 -period 10000 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 10000 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 10000 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 10000 [get_ports rx_clk3]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# The reset synchronizers pass their ports straight through, so scan controls every reset.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAMs have typical views only, so their own delays take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
# Same reason, late side
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Lane inputs
# Lane budgets as in the functional mode, counted here from the mean clock arrival
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$outside -max 900 [get_ports rx_data$lane*]
  set_input_delay {*}$outside -min 100 [get_ports rx_data$lane*]
}

# Record stream and triggers
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 380 [get_ports record_ready]
set_input_delay {*}$core_outside -min 0 [get_ports record_ready]
set_output_delay {*}$core_outside -max 380 [get_ports {record_data* record_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {record_data* record_valid}]
set_output_delay {*}$core_outside -max 470 [get_ports trigger*]
set_output_delay {*}$core_outside -min 0 [get_ports trigger*]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan chains: one for each lane, one for the ring, three for the core
set chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk core_clk core_clk core_clk}
foreach chain {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$outside -max 3000 [get_ports "scan_in[$chain]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$outside -max 3000 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}

# Scan enable and resets
# They are timed against the core clock, the deepest tree, which keeps their hold checks met in the shallower domains.
set_input_delay {*}$core_outside -max 3000 [get_ports {scan_en core_rst_n ring_rst_n rx_rst_n*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en core_rst_n ring_rst_n rx_rst_n*}]

# Crossings between domains
# A capture pulses one domain alone, and in shift scan_en gives every flop its chain's input, so no edge both
# launches and captures a crossing. The crossings keep the functional bound on setup and have no hold check.
# The bounds start at registers, because the tester's ports above reach every domain.

# Lane N to core: write pointer, held buffer words and lane reset state
# The Gray pointer and the words it qualifies keep their functional bound.
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock rx_clk0] -to [get_clocks core_clk]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock rx_clk0] -to [get_clocks core_clk]
# Functional bound kept
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock rx_clk1] -to [get_clocks core_clk]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock rx_clk1] -to [get_clocks core_clk]
# Functional bound kept
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock rx_clk2] -to [get_clocks core_clk]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock rx_clk2] -to [get_clocks core_clk]
# Functional bound kept
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock rx_clk3] -to [get_clocks core_clk]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock rx_clk3] -to [get_clocks core_clk]

# Core to lane N: read pointer
# The Gray read pointer keeps its functional bound.
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks rx_clk0]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk0]
# Functional bound kept
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks rx_clk1]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk1]
# Functional bound kept
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks rx_clk2]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk2]
# Functional bound kept
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks rx_clk3]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk3]

# Ring and core bridge
# Request toggle and held request data into the core keep their functional bound.
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
# Acknowledge toggle and held reply data back to the ring, functional bound kept
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
# One domain a capture, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
