==============================
Mapusa-HTG integration notes
==============================

Mapusa-HTG is a flat hard block that sits in the channel between a capture
port's SerDes quad (north) and its capture buffer (south). The analyzer chip
has two capture ports and one Mapusa-HTG for each. These notes give what the
chip must provide to the block and what it gets back. Every register is given
in Mapusa-HTG interface, and the design in Mapusa-HTG specification.

Figures measured on the layout name the run that gave them. The tables marked
as generated are written by ``make integration-tables`` from the final
database, its hand-off views and its reports, and are regenerated for each
release. Those in this edition come from run F13 (commit d696406), which
the release's whole sign-off run judged (see the README).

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
block builds its own trees, and each tree starts at a buffer beside its clock
pin. In scan every clock port is driven at 100 MHz from the test clock, and
each capture pulse clocks one domain alone (see Scan).

Insertion delay
---------------

Insertion and skew are defined in Mapusa-HTG specification, section Insertion
and skew. The sinks are the clock pins of all flops and every clock pin of the
memories, and each figure counts from the rising edge at the block's clock
pin. The limits are 350 ps of insertion and 80 ps of skew for core_clk and
each rx_clk. Earliest, latest and skew are the tree's own delays at one
corner, which is how the limits are judged. The OCV columns take the 5% early
derate on the earliest arrival and the 5% late derate on the latest, as the
block's sign-off times its paths, and their spread is given for information.

.. include:: clock_arrivals_slow.rst

.. include:: clock_arrivals_fast.rst

The clock gates sit higher in the trees and are clocked before the flops that
they feed (core_clk's 45 gates at 169.8 to 205.4 ps at SS in run F13). They
are not sinks, and the chip does not see them, since every gated path ends
inside the block.

For the chip's clock spine, core_clk is the clock that matters. The record,
trigger and ring ports are timed from the mean arrival of their clock at the
block's flops (see Port timing), so the capture buffer's flops should be
clocked about one mean insertion after the block's core_clk pin. The chip's
spine can either deliver core_clk to the block that much earlier, or leave
the difference to its own timing of the record link. The lane inputs are
timed against rx_clk at the pin, as the PHY launches them, so the lane trees'
insertion needs no balancing outside the block.

The Liberty views carry the trees as clock-tree-path arcs as well. In run F13
the slow view gives core_clk 224.7 to 281.9 ps (rising, with an ideal edge at
the pin). The timing model picks its own registers for these arcs, so they do
not match the tables above, and the tables should be used for balancing.

Resets
======

Each clock domain has its own active-low reset port. A reset is asserted as
soon as its port falls and ends inside the block at the second rising edge of
its clock after the port rises. Any reset can be asserted at any time, alone
or together with others, and the ports can be released in any order.

============ =========== =============================== ===========================================
Reset        Clock       Minimum low time                After the reset ends
============ =========== =============================== ===========================================
rx_rst_n0..3 rx_clk0..3  40 ns with every clock running  the lane locks again, and all four lanes
                                                         realign at the next alignment markers
core_rst_n   core_clk    40 ns with every clock running  the histograms are cleared (128 core
                                                         cycles), then the lanes align at the next
                                                         markers, up to 16,384 blocks (about 33 us)
ring_rst_n   ring_clk    40 ns with every clock running  the ring node takes beats again
============ =========== =============================== ===========================================

The 40 ns cover five ring_clk periods, the slowest clock, which clear every
synchronizer and handshake that a reset must reach. A clock that starts late
must run for 40 ns while its reset is still low. Each elastic buffer and the
ring bridge start once both of their resets have ended, in whichever order
the ports rise.

At power-up we suggest asserting all six resets, starting every clock, and
releasing the resets once 40 ns have passed. The first beat then leaves after
the histogram clear and the first set of markers. Ring requests for the block
get an error reply while the core is in reset.

A lane reset alone drops alignment for all lanes until the next markers, so
the SerDes owner should expect a gap in the record stream after resetting a
lane. Under test_mode the reset ports reach every flop directly, without
their synchronizers.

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

W is the block's width, so lane 0 is at the west end. Signals inside the
block use M1 to M7, and M8 and M9 carry power. The order of the pins along
each edge follows, generated from the pin list of the views.

.. include:: pin_orders.rst

Power
=====

VDD and VSS are the M9 straps of the block's grid, 1.6 um wide and running
north to south across the core at a 10.8 um pitch, 32 for VDD and 33 for VSS.
They alternate 5.4 um apart, the first VSS strap centred at x = 4.05 um and
the first VDD strap at x = 9.45 um. The drop figures below assume that the
chip's grid joins every strap along its length.

The specification allows 2.5% of static IR drop at each rail, and that limit
covers the whole path from the chip's supply to the cells, so the block and
the chip share it. The block's own drop is measured by sign-off from its M9
straps, each held at the supply along its whole length, at TT (0.70 V) with
the block's power of 161.5 mW. The rest of the 2.5% is the chip's share for
its grid down to the block's straps.

====== ================================ ================================
Rail   Block's drop, run F13            Left to the chip
====== ================================ ================================
VDD    9.5 mV (1.36%)                   8.0 mV (1.14%)
VSS    10.1 mV (1.45%)                  7.4 mV (1.05%)
====== ================================ ================================

Sign-off adds the memories' power from the specification to that of the
kit's memory views, so the block's power and its drop are estimates until
the memories have views of their own.

Port timing
===========

The constraints give each port a budget outside the block. Every port but the
lane inputs is timed against the mean arrival of its clock at the block's
flops, and the lane inputs against rx_clk at the pin.

=================== ========== ================================ ================================
Ports               Clock      func                             shift
=================== ========== ================================ ================================
rx_data0..3         rx_clkN    input delay 0.1 to 0.9 ns, at    0.1 to 0.9 ns, from the mean
                               the pin                          arrival
record_ready        core_clk   input delay 0 to 0.38 ns         as func
record_data,        core_clk   output delay 0 to 0.38 ns        as func
record_valid
trigger             core_clk   output delay 0 to 0.47 ns        as func
ring_in_*           ring_clk   input delay 0 to 4.0 ns          as func
ring_out_*          ring_clk   output delay 0 to 4.0 ns         as func
scan_in, scan_out   chain's    input and output delay 0 to      input and output delay 0 to
                    clock      0.1 ns, no data                  3.0 ns
scan_en             core_clk   0 by case analysis               input delay 0 to 3.0 ns
reset ports         core_clk   asynchronous, 0.6 ns to their    input delay 0 to 3.0 ns
                               synchronizers
test_mode                      0 by case analysis               1 by case analysis
=================== ========== ================================ ================================

In func, core_clk runs at 941.1 ps with 28.3 ps of setup uncertainty, the lane
clocks at 1,999.6 ps with 60 ps, and ring_clk at 8 ns with 240 ps. In shift
every clock runs at 10 ns with 300 ps. Hold uncertainty is 10 ps in both
modes. Because the resets reach the flops directly under test_mode, they are
synchronous inputs in shift and are timed against core_clk.

The Liberty views give what the block needs at its inputs and gives at its
outputs in func, counted from the clock edge at the block's clock pin. The
figures below are read from the views with an ideal edge at each pin and the
constraints' load of 5 fF, and carry no derate. The scan ports are left out,
since the views are written in func, where they carry no data, and so are the
asynchronous reset ports. For shift the chip can time the netlist with its
parasitics and the shift constraints.

.. include:: port_timing.rst

A negative setup means that the input may arrive after the capturing edge
at the pin, since the flops see that edge one insertion later. For example,
a value of record_ready launched at one core_clk edge must reach the pin
between 145.3 ps and 941.1 - 3.0 = 938.1 ps after that edge reaches the
block's core_clk pin at SS, and between 118.8 and 963.5 ps at FF, less the
chip's own uncertainty. The constraints' budget of 0 to 0.38 ns after the
mean arrival (270.9 to 650.9 ps after the pin at SS) lies inside that
window.

Capture buffer
==============

The record stream uses a valid/ready handshake on core_clk. A beat is taken
in each cycle in which record_valid and record_ready are both 1. Once
record_valid is 1, it and record_data hold until the beat is taken.
record_valid does not depend on record_ready in the same cycle, so the
capture buffer may derive ready from valid. At full load the stream carries
0.94 beats a cycle, so the capture buffer must take a beat in at least 94% of
the cycles on average, and it can keep record_ready at 1 to take one every
cycle.

record_ready drives the load enable of the block's output register directly,
about 260 loads. The capture buffer should drive it from a flop near the
block's south edge.

The capture buffer may hold record_ready low:

* for at most 8 cycles in any 2.5 us. The stream is then lossless and every
  histogram is visited at least every 2.5 us, the scan cadence of the
  specification. The bench's workload run, with such stalls, measured a
  longest revisit of 2,042.2 ns.
* for up to about 20 cycles at the full 48 blocks of lane skew, without loss
  but with scan visits that may take longer than 2.5 us. A single stall of 21
  cycles can overflow. The figure is derived from the pipeline depths
  (Mapusa-HTG specification, section Deskew room). The bench shows that a
  14-cycle stall loses nothing and a 400-cycle stall overflows. Just after a
  set of markers the room is smaller, and a stall can overflow sooner.
* for longer only at the cost of a deskew overflow, which drops alignment,
  loses up to one marker period of records and counts them in LOST_RECORDS.

Rows always leave whole. Counting the beats taken since core reset, even beats
carry lanes 0 and 1 and odd beats carry lanes 2 and 3. The block changes no
bit of the stream.

record_valid falls as soon as core_rst_n falls, without waiting for a core_clk
edge, because its flop is gated by the block's core reset, which is asserted
asynchronously. The fall can therefore land in the setup window of the capture
buffer's valid flop. The capture buffer should clear that flop with the same
core_rst_n, asserted asynchronously, or synchronize record_valid before using
it. The timing views of release 1.4 carry
the fall as a combinational arc from core_rst_n to record_valid, so the
chip's timing sees the path. Those of the earlier releases do not.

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
request arrives. A node holds one request at a time, and the host should wait
for each reply before it sends the next request to the same node. A second
request gets a busy reply, and a third is dropped with no reply, so the host
needs a time-out. The host must also leave idle cycles in the ring, since a
node sends its reply only when its pass-through buffer is empty.

Scan
====

The block has eight scan chains, each on one clock, with scan_in[i] and
scan_out[i] for chain i. In shift, test_mode is 1 and scan_en selects shift
(1) or capture (0). Both are timed at 100 MHz. Shift pulses every clock
together. Each capture pulse must clock one domain alone, with the other
clocks held, because the paths between domains have no hold check in this
mode and a crossing's first synchronizer stage can take the new value in the
same edge. Under test_mode the reset ports reach every flop directly. In function test_mode and scan_en must be tied or
driven to 0. The chains are stitched by location in the layout, so their
order of flops is given by the netlist of the views.

.. include:: scan_chains.rst

The longest chain sets the shift length, so a full load or unload takes 4,177
shift cycles, 41.8 us at 100 MHz.

Hand-off views
==============

``make handoff`` writes the views from the flow's final database into
``build/flow/handoff``, together with a SHA256SUMS file over them. The
abstract, the timing views and the pin list of run F13 are also kept in
``views/``, and sign-off checks that a rebuild gives the same views.

============ ==================================== ============================================
View         File in ``build/flow/handoff``       Made from
============ ==================================== ============================================
Abstract     ``lef/mapusa_htg.lef``               the final database: outline, signal pins,
                                                  supply straps and obstructions
Timing       ``lib/mapusa_htg_slow.lib``,         the final database with extracted wires,
             ``_typical.lib``, ``_fast.lib``      the corner's cell views and the func
                                                  constraints without the port driver
Parasitics   ``spef/mapusa_htg_slow.spef``,       the final database's wires, extracted with
             ``_typical.spef``, ``_fast.spef``    the kit's rules
Netlist      ``mapusa_htg.v``                     the final netlist, scan chains included
Layout       ``mapusa_htg.gds``                   the final layout merged with the kit's cell
                                                  layouts
Constraints  ``sdc/func.sdc``, ``sdc/shift.sdc``  the block's constraints of both modes
Pin list     ``mapusa_htg.pins``                  every pin shape of the final database with
                                                  its direction, layer, edge and centre in um
============ ==================================== ============================================

Release 1.1 is built by ``make eco-handoff`` into ``build/eco1/flow/handoff``
with the same files. Its abstract, pin list and pin orders equal those of
release 1.0, and its sign-off configuration compares them with the files in
``views/`` and ``doc/pin_orders.rst``. Its timing views are kept in
``views/1.1/``. They differ from release 1.0's only at ``scan_out[2]``, whose
clock-to-output is 5 to 14 ps later, because scan chain 2 ends at a count bit
of lane 2 that the new gates load. The clock and port tables below are those
of release 1.0. The ECO changes no clock tree and no port path but that of
``scan_out[2]``.

Release 1.2 is built by ``make release12-handoff`` into
``build/release12/flow/handoff`` with the same files. It is the design of
release 1.1 laid out again, so its function is 1.1's, and its abstract, pin
list and pin orders equal release 1.0's: its sign-off configuration compares
them with the files in ``views/`` and ``doc/pin_orders.rst``, and it drops
into the chip in place of either earlier release. Its timing views are kept
in ``views/1.2/``, since every port path has new trees and wires. The clock
arrivals of its layout differ from the tables below, which are release
1.0's. Release 1.2 carries 840 spare gates and flops for metal-only fixes,
which are tied off and change no function.

Release 1.4 is built by ``make release14-handoff`` into
``build/release14/flow/handoff`` with the same files, and drops into the chip
in place of any earlier release in the same way. It is laid out again, so its
timing views, kept in ``views/1.4/``, are its own, and the clock arrivals of
its layout differ from the tables below. Its views are the only ones with
the arc from core_rst_n to record_valid (see Capture buffer). It also carries
840 spare cells, none of them used.

The kit's memories have typical timing views only and no layout. Several
figures rest on them and are estimates:

* In the slow and fast views every path through a memory uses its typical
  arcs with a 10% derate, as in the block's own timing. No port arc passes
  through a memory, since the ports start and end at flops, but the minimum
  period of each clock comes from the block's internal paths, some of which
  do.
* The memories' clock pins load the core tree with their typical
  capacitance, which enters every core_clk insertion figure.
* The block's power and IR drop add the memories' power from the
  specification.
* The memories stay empty in the GDS.

Abstract and pins
-----------------

The abstract blocks every layer that the block uses over its whole area, so
the chip routes no wire across it. Signal pins are 24 nm wide and 192 nm deep
at the edge, on M5 at the north and south edges and on M4 at the west and
east edges. The supply pins are the M9 straps given under Power, and the M8
mesh below them lies inside the obstruction.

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

A chip that times with propagated clocks sees the block's insertion in its
arrivals, and one with ideal clocks sees it taken off. The arcs hold no
derate. The block is timed with 5% on each side (late cells and wires 1.05,
early 0.95), and a chip that applies the same to the block's cell gets the
block's own times.

The make target checks each view against flat timing at its corner. It times
the routed block with its parasitics and the same constraints, then the view
alone as a top's only instance with propagated clocks, and compares the
latest and earliest arrival at every output. A difference of more than 1 ps,
or 1% where that is more, fails the target. The fast view checked against slow
flat timing fails, as it must. The reports are in
``build/flow/reports/handoff_CORNER_clock_to_output.rpt``. In run F13 the
worst difference was 0.9 ps late and 0.4 ps early. Clock-to-output at the slow
corner (latest) and the fast corner (earliest), with the derates, was as
follows.

========== ============ ============ ============ ============
Clock      Slow flat    Slow view    Fast flat    Fast view
           latest (ps)  latest (ps)  earliest     earliest
                                     (ps)         (ps)
========== ============ ============ ============ ============
core_clk   642.6        643.3        238.0        237.9
ring_clk   649.1        649.8        170.1        170.1
rx_clk0    522.4        522.8        238.5        238.3
rx_clk1    503.0        503.3        224.6        224.6
rx_clk2    464.1        464.4        201.5        201.5
rx_clk3    578.6        579.5        254.8        254.7
========== ============ ============ ============ ============

The outputs on a lane clock are the scan outputs of chains 0 to 3, which
carry no data in function. The latest core_clk outputs are record_data[2]
and record_valid.

Parasitics
----------

The kit has one set of extraction rules, so the three files carry the same
values and differ only in how some nets number their inner nodes. In run F13
the extraction left 611 drivers without wires, and the clock check found none
of them driving a load in a clock network.
