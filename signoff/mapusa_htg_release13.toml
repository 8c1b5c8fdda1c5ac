# Release 1.3: the two-error form counted and flagged, as an ECO in spare cells and metal on the final database of release 1.2
include = "signoff/mapusa_htg.limits.toml"
design = "eco/design_release13.json"

# Build folders of release 1.3 and of release 1.2, its start
[vars]
flow = "build/release13/flow"
start = "build/release12/flow"

# The synthesized netlist of the patched sources is the reference for the equivalence of the ECO
[files]
synth = "$flow/1_synth.v"
def = "$flow/8_final.def"
gds = "$flow/8_final.gds"

# Metal only: every cell of release 1.2 keeps its master and place, fill included, and the ECO wires
# up spare cells that are already placed. The spare flops that it uses become clock sinks.
[frozen]
start = "$start/8_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# The fix changes the metal of every signal layer up to M7 and the vias up to V6, since the router picks
# each new wire's layer, so only the layers above stay held.
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
# The 28 spare flops of the fix join ungated leaf nets of their domains' trees as new sinks
except = ["spare_33_sdfhx1_0", "spare_33_sdfhx1_1", "spare_25_sdfhx1_0", "spare_35_sdfhx1_0", "spare_35_sdfhx1_1", "spare_27_sdfhx1_0", "spare_34_sdfhx1_0", "spare_27_sdfhx1_1", "spare_36_sdfhx1_0", "spare_36_sdfhx1_1", "spare_37_sdfhx1_0", "spare_37_sdfhx1_1", "spare_28_sdfhx1_0", "spare_34_sdfhx1_1", "spare_28_sdfhx1_1", "spare_20_sdfhx1_0", "spare_20_sdfhx1_1", "spare_29_sdfhx1_0", "spare_29_sdfhx1_1", "spare_38_sdfhx1_0", "spare_26_sdfhx1_0", "spare_38_sdfhx1_1", "spare_30_sdfhx1_0", "spare_30_sdfhx1_1", "spare_22_sdfhx1_0", "spare_22_sdfhx1_1", "spare_39_sdfhx1_0", "spare_26_sdfhx1_1"]
reason = "the spare flops that release 1.3 uses are clocked, as the specification's section Release 1.3 lists them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
# The 261 nets whose pins change and room for 16 neighbours that the router moves aside
max = 277

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Functional ports during scan capture keep their functional budgets
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.1, 0.9]

[[timing.port]]
name = "record_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "trigger*"
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan pins carry no data in functional operation and stay timed at small budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# Resets are driven by the tester like the scan pins
[[timing.port]]
name = "*_rst_n*"
modes = ["shift"]
input_ns = [0.0, 3.0]

# Kit RAMs with our own models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"

# Crossings in scan mode, listed first for that mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ring_rst_n", "rx_rst_n*"]
reason = "under test_mode the reset synchronizers pass the ports straight to every register, and the tester drives them in step with the shift clock"

# Reset ports
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n", "rx_rst_n*"]
reason = "each reset port is asserted asynchronously and released through an htg_reset_sync in every domain that it resets"

# Loss toggle of each lane into the core
[[crossing]]
scheme = "synchroniser"
from = ["spare_25_sdfhx1_0", "spare_36_sdfhx1_1", "spare_20_sdfhx1_1", "spare_30_sdfhx1_1"]
to = ["spare_35_sdfhx1_0", "spare_37_sdfhx1_0", "spare_29_sdfhx1_0", "spare_22_sdfhx1_0"]
reason = "each lane's loss toggle, which flips once for each block lost in the two-error form, through a two-stage synchronizer of spare flops, after which a step register makes the pulse"

# Gray pointers of the eight elastic buffers
[[crossing]]
scheme = "synchroniser"
from = ["u_front.g_lane[*].u_elastic.write_gray_q", "u_front.g_lane[*].u_elastic.read_gray_q"]
reason = "Gray-coded pointers, one bit changing at a time, through two-stage htg_sync"

# Held buffer words, read under the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_front.g_lane[*].u_elastic.g_entry[*].entry_q"]
reason = "an entry is written before the write pointer that covers it moves, and is read only once that pointer has passed the synchronizer"

# Single-bit lane status into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_front.g_lane[*].u_receive.u_lock.locked_q", "u_front.g_lane[*].u_elastic.overflow_q"]
reason = "slow level signals of the lane domain, each through its own htg_sync"

# Ring and core bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_analysis.u_ring.request_toggle", "u_analysis.u_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the bridge, each through an htg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_analysis.u_ring.request_write", "u_analysis.u_ring.request_data", "u_analysis.u_ring.request_address"]
to = ["u_analysis.u_regs.access_write_q", "u_analysis.u_regs.access_data_q", "u_analysis.u_regs.access_address_q"]
reason = "the request is held from its toggle until the acknowledge returns, and the core takes it only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_analysis.u_regs.response_data", "u_analysis.u_regs.response_error"]
to = ["u_analysis.u_ring.slot_reply_data_q", "u_analysis.u_ring.slot_kind_q"]
reason = "the reply is held from the acknowledge toggle until the next request, and the ring node takes it only after the synchronized acknowledge"

# The abstract, pin list and pin orders of release 1.0 hold for release 1.3. Its timing views are its own.
[[rebuilt]]
committed = "views/1.3/mapusa_htg_*.lib"
built = "$flow/handoff/lib/mapusa_htg_*.lib"

[[rebuilt]]
committed = "views/mapusa_htg.lef"
built = "$flow/handoff/lef/mapusa_htg.lef"

[[rebuilt]]
committed = "views/mapusa_htg.pins"
built = "$flow/handoff/mapusa_htg.pins"

[[rebuilt]]
committed = "doc/pin_orders.rst"
built = "$flow/handoff/pin_orders.rst"
