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

``make handoff`` writes the views from the flow's final database into
``build/flow/handoff``, together with a SHA256SUMS file over them. The
abstract, the timing views and the pin list of run F12 are also kept in
``views/``, and sign-off checks that a rebuild gives the same views. The
block is not yet signed off (see the README).

================ ===================================== =================================================
View             File                                  Contents
================ ===================================== =================================================
Abstract         ``lef/mapusa_htg.lef``                outline, signal pins, supply pins and obstructions
Timing           ``lib/mapusa_htg_slow.lib``,          one Liberty cell for each corner, in ps and fF
                 ``_typical.lib``, ``_fast.lib``
Parasitics       ``spef/mapusa_htg_slow.spef``,        the routed wires extracted at each corner
                 ``_typical.spef``, ``_fast.spef``
Netlist          ``mapusa_htg.v``                      the routed netlist with the scan chains
Layout           ``mapusa_htg.gds``                    the merged GDS with the standard cells
Constraints      ``sdc/func.sdc``, ``sdc/shift.sdc``   the constraints of both modes
Pin list         ``mapusa_htg.pins``                   every pin shape with its direction, layer, edge
                                                       and centre in um
================ ===================================== =================================================

The memories have no layout in the kit and stay empty in the GDS.

Abstract and pins
-----------------

The abstract blocks every layer that the block uses over its whole area, so
the chip routes no wire across it. Signal pins are 24 nm wide and 192 nm deep
at the edge, on M5 at the north and south edges and on M4 at the west and
east edges. VDD and VSS are the M9 straps, 1.6 um wide and running north to
south across the core at a 10.8 um pitch, 32 for VDD and 33 for VSS. The M8 mesh below them
lies inside the obstruction.

The pin list gives the north and south edges west to east, then the west and
east edges south to north, then the supply straps. It holds 272 pins on the
north edge, 158 on the south, 35 on the west and 33 on the east.

Timing views
------------

Each corner's view is written in a session of its own with only that corner's
libraries, from the functional constraints without their port driver. The
tool would otherwise count the driver's delay into every arc, and with several
corners loaded it gives every view the slow corner's clock-to-output.

========= ============== =========== ============
Corner    Cells          Supply (V)  Temperature
========= ============== =========== ============
slow      SS             0.63        100 C
typical   TT             0.70        25 C
fast      FF             0.77        0 C
========= ============== =========== ============

The memories' views are typical at every corner, as in the block's own timing.

The arcs hold the block's clock insertion, also as clock tree paths. At the
slow corner the view of run F7 gave core_clk an insertion of 197 to 270 ps. A chip
that times with propagated clocks sees the insertion in the block's
arrivals, and one with ideal clocks sees it taken off. The arcs hold no
derate. The block is timed with 5% on each side (late cells and wires 1.05,
early 0.95), and a chip that applies the same to the block's cell gets the
block's own times. Without it, in run F7, record_data[0] read 499 ps at the
slow corner instead of 524.

The make target checks each view against flat timing at its corner. It times
the routed block with its parasitics and the same constraints, then the view
alone as a top's only instance with propagated clocks, and compares the
latest and earliest arrival at every output. A difference of more than 1 ps,
or 1% where that is more, fails the target. The fast view checked against slow
flat timing fails, as it must. The reports are in
``build/flow/reports/handoff_CORNER_clock_to_output.rpt``. In run F12 the
worst difference was 0.9 ps late and 0.5 ps early. Clock-to-output at the slow
corner (latest) and the fast corner (earliest) was as follows.

========== ============ ============ ============ ============
Clock      Slow flat    Slow view    Fast flat    Fast view
           latest (ps)  latest (ps)  earliest     earliest
                                     (ps)         (ps)
========== ============ ============ ============ ============
core_clk   654.4        655.1        236.7        236.7
ring_clk   630.0        630.6        168.2        168.2
rx_clk0    521.3        521.6        236.2        236.0
rx_clk1    479.1        479.4        215.8        215.8
rx_clk2    443.6        443.9        194.1        194.0
rx_clk3    567.4        567.7        250.1        250.1
========== ============ ============ ============ ============

The outputs on a lane clock are the scan outputs of chains 0 to 3, which
carry no data in function. The latest core_clk outputs are record_data[2]
and record_valid.

The views are estimates until the memories have views at the slow and fast
corners, since the block's timing takes a 10% derate on their typical ones.

Parasitics
----------

The kit has one set of extraction rules, so the three files carry the same
values and differ only in how some nets number their inner nodes. Every net
with a load is annotated. In run F7 the 414 drivers without wires drove
nothing, most of them unused carry outputs of adders.
