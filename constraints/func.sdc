# Functional mode of mapusa_htg, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 941.1 [get_ports core_clk]
create_clock -name rx_clk0 -period 1999.6 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 1999.6 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 1999.6 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 1999.6 [get_ports rx_clk3]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 60.0 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# Scan and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]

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

# Lane inputs, against rx_clkN at the pin
set_input_delay -clock rx_clk0 -max 900 [get_ports rx_data0*]
set_input_delay -clock rx_clk0 -min 100 [get_ports rx_data0*]
set_input_delay -clock rx_clk1 -max 900 [get_ports rx_data1*]
set_input_delay -clock rx_clk1 -min 100 [get_ports rx_data1*]
set_input_delay -clock rx_clk2 -max 900 [get_ports rx_data2*]
set_input_delay -clock rx_clk2 -min 100 [get_ports rx_data2*]
set_input_delay -clock rx_clk3 -max 900 [get_ports rx_data3*]
set_input_delay -clock rx_clk3 -min 100 [get_ports rx_data3*]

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
# The scan pins carry no data in this mode. Small budgets against each chain's clock keep them timed.
set chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk core_clk core_clk core_clk}
foreach chain {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$outside -max 100 [get_ports "scan_in[$chain]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$outside -max 100 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}

# Reset ports
# The resets are asynchronous and reach the reset synchronizers' clear pins. The fall of core_rst_n also passes
# its synchronizer's clear to record_valid, an asynchronous arc that the timer leaves out and the views carry.
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n rx_rst_n*}]
# A synchronized input needs no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n rx_rst_n*}]

# Lane N to core: write pointer, held buffer words and lane reset state
# Each lane clock is asynchronous to the core. The Gray pointer and the words it qualifies get a bounded delay.
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock rx_clk0] -to [get_clocks core_clk]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock rx_clk0] -to [get_clocks core_clk]
# Asynchronous lane clock, bounded delay
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock rx_clk1] -to [get_clocks core_clk]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock rx_clk1] -to [get_clocks core_clk]
# Asynchronous lane clock, bounded delay
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock rx_clk2] -to [get_clocks core_clk]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock rx_clk2] -to [get_clocks core_clk]
# Asynchronous lane clock, bounded delay
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock rx_clk3] -to [get_clocks core_clk]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock rx_clk3] -to [get_clocks core_clk]

# Core to lane N: read pointer
# The Gray read pointer goes back to each asynchronous lane clock with a bounded delay.
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks rx_clk0]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk0]
# Gray read pointer, bounded delay
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks rx_clk1]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk1]
# Gray read pointer, bounded delay
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks rx_clk2]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk2]
# Gray read pointer, bounded delay
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks rx_clk3]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk3]

# Ring and core bridge
# Request toggle and held request data into the core, asynchronous to the ring clock
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
# Acknowledge toggle and held reply data back to the ring
set_max_delay 600 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
# Synchronized crossing, no hold check
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
