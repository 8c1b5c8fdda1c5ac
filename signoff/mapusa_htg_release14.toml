# Release 1.4: the sources of release 1.3 with their fixes, laid out again from synthesis on release 1.2's floorplan
include = "signoff/mapusa_htg.limits.toml"
design = "eco/design_release14.json"

# The build folder of release 1.4; a copy of a finished run can be judged with -D flow=FOLDER
[vars]
flow = "build/release14/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/8_final.def"
gds = "$flow/8_final.gds"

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

# Loss toggle of each lane into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_front.g_lane[*].u_receive.two_error_toggle_q"]
reason = "each lane's loss toggle, which flips once for each block lost in the two-error form, through its own htg_sync, after which a step register makes the pulse"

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

# The abstract, pin list and pin orders of release 1.0 hold for release 1.4, which is a drop-in for it.
# Its timing views are its own.
[[rebuilt]]
committed = "views/1.4/mapusa_htg_*.lib"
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
