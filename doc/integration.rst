==============================
Mapusa-HTG integration notes
==============================

Mapusa-HTG is a flat hard block that sits in the channel between a capture
port's SerDes quad (north) and its capture buffer (south). The analyzer chip
has two capture ports and one Mapusa-HTG for each. These notes give what the
chip must provide to the block and what it gets back. Port timing and every
register are given in Mapusa-HTG interface, and the design in Mapusa-HTG
specification.

Clocks
======

============ =========================== ================ ===============================
Clock        Source                      Frequency        Enters at
============ =========================== ================ ===============================
rx_clk0..3   lane N's recovered clock    500 MHz +/-200   north edge, at lane N's pins
             from the PHY                ppm
core_clk     chip PLL, from the spine    1.0625 GHz       south edge, middle
ring_clk     register ring               125 MHz          west edge
============ =========================== ================ ===============================

The clocks are asynchronous to each other and need no phase relation. The
block builds its own trees. The core tree's insertion is at most 350 ps from
the core_clk pin, and so is each lane tree's from its rx_clk pin. Port delays
are counted from the mean arrival of each clock at the block's flops, so the
chip's timing of the record, trigger and ring paths must add the block's
insertion delay, which the block's Liberty view carries. The lane inputs are
the exception and are timed against rx_clk at the pin, as the PHY launches
them.

In scan shift every clock port is driven at 100 MHz from the test clock.

Resets
======

Each clock domain has its own active-low reset port, and any of them can be
asserted at any time, alone or together. A reset must stay low for at least
40 ns with every clock running. A clock that starts late must run for 40 ns
while its reset is still low. The ports can be released in any order.

At power-up we suggest asserting all six resets, starting every clock, and
releasing the resets once 40 ns have passed. After core_rst_n ends, the block
clears its histograms (128 core cycles) and waits for the next alignment
markers on all four lanes, up to 16,384 blocks (about 33 us), before the
first beat leaves. Ring requests for the block get an error reply while the
core is in reset. The ring node takes beats again as soon as its own reset
has ended, at the second ring_clk edge after ring_rst_n rises.

A lane reset alone drops alignment for all lanes until the next markers, so
the SerDes owner should expect a gap in the record stream after resetting a
lane.

Pins
====

======================================= ================== ===========================
Pins                                    Edge               Layer
======================================= ================== ===========================
rx_clkN, rx_rst_nN, rx_dataN (68)       north, centred at  M5
                                        x = (2N+1)W/8
core_clk, core_rst_n                    south, middle      M5
record_data, record_valid,              south, centre      M5
record_ready, trigger (138)
test_mode, scan_en, scan_in, scan_out   south, centre      M5
ring_clk, ring_rst_n, ring_in_* (35)    west               M4
ring_out_* (33)                         east               M4
VDD, VSS                                whole area         M9
======================================= ================== ===========================

W is the block's width, so lane 0 is at the west end. The exact pin order of
each edge is handed off with the views below. Signals inside the block use
M1 to M7, and M8 and M9 carry power.

The block's static IR drop limit is 2.5% at each rail, measured from its M9
supply pins. The chip's own grid drop adds to this, so the chip must keep its
drop to the block's pins within its own share of the total.

Capture buffer
==============

The record stream uses a valid/ready handshake on core_clk. A beat is taken
in each cycle in which record_valid and record_ready are both 1. The capture
buffer can keep record_ready at 1 and take a beat every cycle, which it must
do on average, since the stream runs at 0.94 beats a cycle at full load.
record_valid does not depend on record_ready in the same cycle, so the
capture buffer may derive ready from valid.

record_ready drives the load enable of the block's output register directly,
about 260 loads, and it is timed with an input delay of 0.38 ns. The capture
buffer should drive it from a flop near the block's south edge.

The capture buffer may hold record_ready low:

* for at most 8 cycles in any 2.5 us to keep both the lossless stream and
  the scan cadence of 2.5 us,
* for up to about 25 cycles at the full 48 blocks of lane skew, without loss
  but with scan visits that may take longer than 2.5 us. This figure is an
  estimate that no run has measured.
* for longer only at the cost of a deskew overflow, which drops alignment,
  loses up to one marker period of records and counts them in LOST_RECORDS.

Rows always leave whole. Counting the beats taken since core reset, even beats
carry lanes 0 and 1 and odd beats carry lanes 2 and 3. The block changes no
bit of the stream.

Register ring
=============

The ring enters the block on the west edge and leaves on the east edge, so
the two Mapusa-HTG blocks and any other nodes are chained west to east. A
request is addressed by hop count: the first node after the host takes a
request with hop count 0, the second one with hop count 1, and so on. Each
node reduces the count of the requests it passes. Replies carry hop count 0
and pass every node after the one that sent them, so the chain's east end
must return to the host.

Each node adds two ring_clk cycles to the packets it passes. With its core
idle, a Mapusa-HTG node's read reply leaves about 8 ring cycles after the
request arrives. A node holds one
request at a time, and the host should wait for each reply before it sends the
next request to the same node. A second request gets a busy reply, and a third
is dropped with no reply, so the host needs a time-out. The host must also
leave idle cycles in the ring, since a node sends its reply only when its
pass-through buffer is empty.

Scan
====

The block has eight scan chains, each on one clock, with scan_in[i] and
scan_out[i] for chain i: chains 0 to 3 on rx_clk0 to rx_clk3, chain 4 on
ring_clk and chains 5 to 7 on core_clk. In shift, test_mode is 1 and scan_en
selects shift (1) or capture (0). Both are timed at 100 MHz, and scan_in and
scan_out have 3.0 ns of input and output delay. Under test_mode the reset
ports reach every flop directly. In function test_mode and scan_en must be
tied or driven to 0.

Hand-off views
==============

The Makefile has no target that gathers the hand-off views yet. The flow
reaches GDS, and these views exist so far, all in the flow's build folder.

============= ============================================================== ===================
View          Contents                                                       State
============= ============================================================== ===================
GDS           the merged layout with the standard cells, from the flow's     built (``make gds``)
              final stage. The memories have no layout in the kit and stay
              empty
Netlist       the routed Verilog netlist with the scan chains, from the      built
              final stage
SDC           the constraints of the func mode and of the shift mode         in the repository
LEF           the abstract: outline, pins and routing blockages              not yet built
Liberty       timing views at the slow and the fast corner, from the routed  not yet built
              block
SPEF          the extracted parasitics at each corner                        not yet built
Pin orders    one list per edge, west to east or south to north, for the     not yet built
              SerDes owner (north) and the capture buffer owner (south)
============= ============================================================== ===================

The final stage also extracts the routed wires once for the flow's own timing
report, but that is not yet a view for each corner. The GDS, the routed
netlist and both SDCs are the ones that sign-off judged in run F7, and the
block is not signed off (see the README).

The memories' Liberty views are for the typical corner only. The block's
timing takes a 10% derate on them, and its timing views are estimates until
the memory views are characterized at the slow and fast corners.
