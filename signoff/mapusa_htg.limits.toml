# Mapusa-HTG sign-off limits, from the specification.

kind = "block"
kit = "asap7"

# Planned size as corrected in the specification after the first synthesis
# at three histograms: 72,610 logic cells on the frozen RTL, against an
# early estimate of 50,000 placed instances.
cells = 73000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.6

# Functional clocks, 3% setup uncertainty and 10 ps hold uncertainty
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9411
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.9996
uncertainty_ns = [0.010, 0.0600]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

# Scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Lane inputs, timed from rx_clk at the pin
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.1, 0.9]
against = "pin"

# Record stream to the capture buffer
[[timing.port]]
name = "record_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "trigger*"
modes = ["func"]
output_ns = [0.0, 0.47]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power as given in the specification
[power]
macro_mw.fakeregfile_128x64 = 1.6
macro_mw.fakeregfile_64x64 = 0.8
macro_mw.fakeram7_256x32 = 0.9

# Throughput, losslessness and scan cadence from the bench's workload run
[[goal]]
figure = "bench_records_per_cycle"
min = 4.0

[[goal]]
figure = "bench_lost_records"
max = 0

[[goal]]
figure = "bench_scan_cadence_ns"
max = 2500

# Outline from 52% starting utilization on the frozen netlist, 3.5:1
# (351.54 x 100.44 um)
[[goal]]
figure = "die_area_um2"
max = 35310
