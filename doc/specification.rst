==========================
Mapusa-HTG specification
==========================

Mapusa-HTG sits between the four SerDes lanes of one analyzer capture port and
the capture buffer. It turns the lanes into one stream of 32-bit event
records, passes that stream unchanged to the capture buffer, and builds
histograms of the records as they go by. A scan engine watches the histograms
and drives an 8-bit trigger vector, and a register ring configures the block
and reads its histograms out. The block is built flat in ASAP7 as one level,
``mapusa_htg``, with 20 SRAM macros at the planned three histograms.

What is seen at the ports and registers, with every format, is given in
Mapusa-HTG interface. This document explains how the block produces it.

Data flow
=========

Each lane delivers one 66-bit block per cycle of its recovered clock (500 MHz,
33 Gb/s). The core clock runs at 1.0625 GHz, 17/16 of the rate at which the
aligned stream carries records (two 128-bit beats per 500 MHz row). The path
is:

#. lane receive, in each lane clock
#. the elastic buffer, the only crossing from a lane clock into core_clk
#. align and deskew, one 64x64 memory per lane
#. the release controller, which reads one row from all four memories on
   one edge
#. the output stage and the record stream port
#. four matchers, one per record slot
#. the histograms with their bin counters
#. a scan engine per histogram, and the triggers
#. the register ring node and its bridge into the core registers.

Lane receive
------------

The block is registered at the pins. The two header bits drive a block lock
machine that needs 64 good headers to lock and drops lock after 16 bad ones in
one window of 64 blocks. Alignment markers are recognized ahead of the
descrambler, because they are sent unscrambled, and they bypass it without
shifting its history. Every other block, fills and bad blocks included, passes
the self-synchronizing x^58 + x^39 + 1 descrambler, and control blocks are
classified after it.

The transmitter sends one record stream striped over the four lanes at a
common row rate, with empty records when it has nothing to send. A lane whose
clock is faster than the row rate adds fill blocks, and the receiver drops
them after the descrambler. This is how each lane absorbs its own ppm offset.
A block with a bad header is kept in its place as two empty records and
counted, because dropping it would shift the lane by a row. Where a marker is
due, a bad header or a payload within 4 bits of the pattern is taken as the
marker. One bit error then costs no alignment. A bad-header block whose
descrambled payload is exactly the fill payload is dropped as fill, and this
is tested first, also where a marker is due.

Elastic buffer
--------------

Data, marker and error blocks are written into an 8-entry elastic buffer of
66-bit entries, with a Gray write pointer in the lane clock and a Gray read
pointer in core_clk. The core side pops whenever the buffer is not empty and
never pushes back, and it can pop twice as fast as the lane writes. The buffer
cannot overflow in normal operation (see the depth under Sizes and budgets),
so its overflow flag sets only when core_clk stops or runs slower than the
lanes write.

The buffer is reset as a pair. Each side sees the other side's reset through a
reset synchronizer, and both pointers are held at zero while either reset is
seen. A one-sided reset that zeroed only one pointer would make the other side
see up to 8 stale entries, and the lane would then run rows off until the next
marker check. Both synchronized copies of a reset port assert at the same
moment, so the reading side stops popping at its first core edge in reset,
while the synchronized write pointer needs two core edges to show any change.
No stale entry can therefore be read, and after release each side starts from
entry 0.

Align and deskew
----------------

The core side of each lane writes data and error blocks into its deskew
memory, a 64x64 memory with both ports on core_clk, and notes the address of
the block after each marker. Markers are not written. The lanes report every
written block and every marker to the release controller in the centre through
a fixed two-stage pipeline, and the controller keeps its own copy of each
lane's write count. A count that arrives late can only delay a release.

The controller takes alignment when all four lanes have shown a marker within
one window of 50 block periods, which it times in core cycles from the first
marker. It does not count blocks written, because a lane that drops blocks
after an error would otherwise hold the window open. The crossing into core_clk
moves each marker by up to two core cycles, so a true skew of 48 blocks
between a lane at +200 ppm and one at -200 ppm always falls inside the window,
with a block to spare. The interface gives the window's length and which
skews it always accepts and always refuses. Besides the time, the controller
counts the blocks that the first lane writes after its marker, and that count
at each later marker is the lane's skew.

The controller then releases row k of all four memories together, each at its
own lane's marker address plus k. The release decision goes to every lane
through one register beside its memory, so the four reads happen on one edge,
although the lanes span the whole width of the block. A row is released only
when every lane has written its block, and never past a marker whose window is
still open.

Each later marker must fall on one row in every lane, one address before the
previous marker, since 16,383 rows separate two markers and a marker takes no
row. The controller keeps each lane's write count and marker addresses in 7
bits, one more than the memory's address, and compares all 7, so the check is
made modulo 128. When the check fails, the markers that failed become the new
alignment if they lie within the window, and otherwise alignment is found
again at the next markers. A fill is recognized before the due-position rule,
so a fill with a bad header just ahead of a marker is never taken for it. If
errors still give a lane two markers within one window, the later one
replaces the first. After a loss of alignment the recorded marker addresses
are forgotten, and only markers written later can align the lanes.

Release 1.1 stops a lane from passing on a marker when it has kept no block
since the last block it took as a marker. In release 1.0 a fill with a bad
header and a damaged payload where the marker is due is taken as the marker,
and when it completes the check the real marker one block later opens a
window of its own, which stalls the release and drops alignment (counterexample
5 under Protocol models). Both markers carry the same write address, so in
1.1 the second one is dropped in the lane and the check stands. The same
holds when a damaged fill a few rows earlier has added a row and a bad header
on the last data block is then taken as the marker. The lane then keeps its
phase, but its rows from the damaged fill up to the marker are one row late
and its last data block is lost. Releases 1.1 and 1.2 count only the kept
fill, in BAD_HEADERS_N. Release 1.3 counts the lost block in
LOST_RECORDS and flags the lane's late rows in LANE_STATUS (see Release 1.3).

A lane can also miss a marker, for instance when more than 4 bits of it are
wrong. The lane then keeps its phase and counts the block in the marker's
place as the first of the next period. The controller takes a lane as
missing once it has written 8 blocks past its expected marker address with no
marker recorded. The 8 blocks let a marker that a slip has moved by fewer
blocks still arrive, and then it realigns the lanes because it is off its
expected address. If every recorded marker is where it is expected and the
other lanes are missing, alignment is kept and only the check failure is
counted, so one damaged marker costs no rows. A window that expires with
every recorded marker in phase ends the check the same way. Above about 42
blocks of skew the expiry comes before a late lane's margin is reached.

An aligned window that expires and keeps the phase closes in its expiry
cycle, and a marker that the core sees in that cycle is not recorded
(``close_window`` in the release controller). A window opened by that marker
would find it one marker period off the expected address, which the ending
check has just moved on, and alignment would drop for a marker period.
Unrecorded, the marker costs nothing, since the lane keeps its phase.

Loss of lock in any lane, a lane reset, a skew beyond the window and a deskew
overflow drop alignment. The records thrown away until the next alignment
are counted in LOST_RECORDS.

When core_clk stops
-------------------

The lanes do not depend on core_clk, so when it stops (a PLL relock, for
example) every lane goes on writing its elastic buffer. Eight blocks fill the
buffer. The ninth block written with no read overwrites the oldest unread
entry and sets the lane's overflow flag (LANE_STATUS[15:12]), which stays set
until a reset of the lane or the core. The flag is status only. Alignment is
not dropped, and no counter counts the lost blocks.

The write pointer runs on around its 4-bit count. When core_clk returns, the
core reads every entry between its own pointer and the write pointer, and
each entry holds the last block written to it. After n blocks written into an
empty buffer the core therefore reads n mod 16 entries. Up to 8 of them are
the last blocks written, in order. Above 8 the core reads the newest
(n mod 16) - 8 blocks and then the last 8 in order, so those newest blocks
arrive twice. For example, 8 blocks are all read and the flag stays clear, 9
blocks read as block 8, blocks 1 to 7 and block 8 again, and 70 blocks read as
blocks 64 to 69, with blocks 0 to 63 lost.

If every lane wrote the same number of blocks during the stop, the lanes stay
in step and the stream goes on at once, with the rows above missing or
repeated. A stop in mid-traffic usually costs each lane a different number of
blocks, and the rows released until the next markers then mix records of
different rows. Those markers are off their expected addresses, so the check
fails and the lanes realign on them (AM_CHECK_FAILS and REALIGN_COUNT count
one, and the skipped blocks count in LOST_RECORDS), or alignment is dropped
when they fall outside the window. Because the check is made modulo 128, a
stop that costs every lane exactly 64 blocks also realigns the lanes at the
next markers, and only a loss of a multiple of 128 blocks in every lane
passes the check unseen. A user who finds an overflow flag set
should take the records up to the next realignment as suspect. A lane reset
clears the flag and aligns the lanes again at the following markers.

A core_clk that runs but is too slow fails earlier in the deskew memories.
Below twice the row rate (about 1.0 GHz) rows arrive faster than two beats
a row can leave, a deskew memory overflows, alignment is dropped and the
records are counted in LOST_RECORDS. Below the lane block rate the elastic
buffers overflow as well.

Release and record stream
-------------------------

A released row is 256 bits. It is caught in a row buffer of four rows when the
memory reads return, three core edges after the decision register, and it
leaves as two 128-bit beats, lanes 0 and 1 first. Its first beat can reach the
port five edges after the decision. The controller keeps at most four rows
released and not yet sent. The stream advances only when the capture buffer
takes a beat, and the histograms see exactly the beats that it takes.

The live record_ready drives the load enable of the output register and of a
one-beat skid entry in front of it, so a beat can be taken in every cycle. A
registered copy of ready would only tell the output register at the end of
cycle n what happened in cycle n - 1, and the stream would then fall to two
records per cycle. The release itself does not look at ready. It goes on
while fewer than four rows are released and not yet sent, so during a stall
the row buffer fills to four rows. When ready returns, those rows cover the
five edges from a release decision to the port, and the backlog leaves at
one beat every cycle. A release stopped by a registered copy of ready left
only about two rows after an 8-cycle stall, and one cycle without a beat.

record_valid is the output register's valid flop ANDed with the core reset
as synchronized in the block. That reset asserts with the port, so
record_valid falls as soon as core_rst_n does, and no beat is taken at the
edge at which the histograms reset. The output register and the skid entry
work from the flop itself and reset at that edge, so a beat that the reset
takes back is dropped.

The first beat released after any loss or change of alignment carries a resync
mark to the analysis side, in stream order.

Matchers
--------

The timestamp is a 32-bit count of rows taken at the port. A row is one source
block period (2 ns nominal), so a latency is measured in the source's own time
and leaves out any wait inside this block. The source puts the start and the
end of one transaction in the same slot, and each slot has its own matcher
with a 256x32 single-port tag table.

A start writes the timestamp into the table at its tag and sets the tag's open
bit. An end on an open tag reads the table, and its latency is the 32-bit
modular difference. An end on a closed tag is an orphan, and a start on an
open tag restarts it. Both are counted. The table allows one access per cycle,
which is exactly one record per slot, and samples are delayed to match, so
slot order is kept. The open bit and the start epoch of each tag (the count of
bit 30 changes, modulo 4, at its start) are kept in flops beside the table.

Two rules keep a latency from pairing records that do not belong together. An
open tag that has seen timestamp bit 30 change three times is closed as stale,
between 2^31 and 3 x 2^30 rows after its start, so a wrap of the count never
pairs an old start with a new end. The resync mark closes every open tag
before the first new row is matched, because rows lost in a realignment may
have held the end of a tag and another start. Each slot then carries {valid,
metric ID, 32-bit value} to every histogram.

Histograms
----------

Each histogram has a metric ID and a mapping, linear or log-linear, that maps
a value to one of 256 bins. The number of histograms is the parameter
``HISTOGRAMS``, planned at 3 and allowed from 2 to 4. Each histogram keeps one
copy of its bins for each slot in a 128x64 memory with one read and one write
port, two 32-bit bins a word. The four slots therefore never compete for a
port, and the block takes four records per cycle at any histogram count.

The increment loop is one core cycle:

#. The read of the word is issued, and its word address is compared with the
   hit one cycle ahead.
#. The word comes from the memory, or from the forward register when the hit
   ahead wrote the same word. One half is incremented with saturation at
   2^32 - 1, and the word is written back and kept in the forward register.

A hit is in the memory seven core edges after its beat is taken at the port
(the matcher takes two edges, the histogram input one, the mapper two and the
loop two), and in the total one edge later. Back-to-back hits on one word, in
either half, are served by the forward register, and the forward register and
the memory's clock pins hang from one clock net, one buffer stage below it. Each histogram's 48-bit
total adds only the increments that were applied, so it stays equal to the sum
of its bins even when a bin saturates. A sticky status bit records a hit lost
to saturation.

After a core reset every copy is cleared in 128 cycles, one word a cycle,
before the front end may release the first row. Clear and bin preset commands
from the ring are taken only while the histogram is disabled. The preset lets
a test start a bin near saturation without 2^32 hits.

Scan engine
-----------

Each histogram has its own scan engine. It reads word w of all four copies in
a cycle in which none of them issues an increment read, sums each facing pair
of copies and then the two pairs into two 34-bit bin counts, and accumulates
from bin 0 up. Every copy has its own
read port, so all histograms scan in parallel and the cadence does not depend
on ``HISTOGRAMS``.

At the start of each visit the engine latches the histogram's total, counting
the increments already written. The percentile bin is the first bin whose
cumulative count reaches q/256 of that latched total. The bins read later in
the visit can only have grown, so the last bin always qualifies, and the
result is the same as a model that latches the total at the same point. Bin
and bin-range counts are compared with the trigger thresholds in the same
pass.

A scan read can meet the write-back of an increment on one word and edge. The
memory's read data is undefined then, so the scan takes that copy's word from
its forward register, using the loop's own address compare. The scan still
lags the hits that are in the loop by a cycle or two, and they show in the
next visit. The engine keeps the longest interval between the starts of two
visits in a status register.

Triggers
--------

Each of the eight trigger bits selects a histogram and a condition (the
percentile bin at or above a limit, or a bin-range count above a threshold). A
bit is updated at the end of each visit of its histogram and registered at the
south pins.

Register ring
-------------

The ring is a split-transaction packet ring of 32-bit beats with a valid bit
and no flow control. It enters on the west edge and leaves on the east edge,
with a register stage at each. A packet is addressed by hop count. The node
takes a request whose count is zero and passes every other packet on, with a
request's count reduced by one.

The node holds one request at a time and bridges it into the core registers by
a request/acknowledge toggle handshake with held data. A request that arrives
while one is held gets a busy reply, so a slow request never overwrites the
held data. The node inserts its own reply only between passing packets and
only when its pass-through buffer is empty, and passing beats that arrive
during a reply wait in that buffer. A reply is two beats, so a buffer of two
beats is enough. A bin is read by arming a capture and polling for it, so no
request is held for a scan visit. With the core idle, a read reply leaves
the east edge about 8 ring cycles after its request entered the west edge in
a first simulation, about 3 in the node and 5 for the crossing there and
back.

Both halves of the bridge are reset when either the ring or the core reset is
asserted, and neither takes a request until both have ended. Otherwise a ring
reset could leave an old request in the core, whose acknowledge would later be
taken as the answer to a new one. A request that a core reset cuts off is
answered with an error reply.

Clocking, resets and modes
==========================

Clocks
------

======== ================ ========== ===================================================
Clock    Source           SDC period What it clocks
======== ================ ========== ===================================================
rx_clkN  lane N's PHY     1.999 ns   lane N's receive logic and the write side of its
                                     elastic buffer
core_clk chip PLL         0.941 ns   everything else but the ring node
ring_clk register ring    8.0 ns     the ring node and the ring half of the bridge
======== ================ ========== ===================================================

The lane period is taken at 500 MHz + 200 ppm. All six clocks are asynchronous
to each other. The eight Gray pointer buses of the elastic buffers, the ring
bridge and the reset synchronizers are the only crossings. Release 1.3 adds a
toggle from each lane into core_clk (see Release 1.3). Each crossing is
timed with a maximum delay of 0.6 ns and no hold check.

Insertion and skew
------------------

core_clk and each rx_clk must reach their sinks with at most 350 ps of
insertion and at most 80 ps of skew. ring_clk has no limit, and its figures
are only reported. The sinks of a clock are the clock pins of its flops,
synchronizers and reset flops included, and every clock pin of the memories,
so a two-clock memory counts with both its read and its write clock. The clock
pin of a clock gate is not a sink. Each gate sits at a tap of the tree, ahead
of the flops that it feeds, and is clocked earlier by design. Counting it
would measure where the gate hangs rather than how well the leaves are
balanced. The gates' arrivals are reported beside the sinks', and the enable
path into each gate is timed by sign-off's clock-gating check with the gate's
own arrival.

Insertion is the latest arrival of the rising clock edge at any sink, counted
from the edge at the block's clock pin. Skew is that latest arrival less the
earliest one. Both are taken on the routed block with its extracted
parasitics and the tree's propagated delays, without OCV derates, at SS (0.63
V, 100 C) and at FF (0.77 V, 0 C), one corner in each timing session. The
limits apply at both corners. SS gives the larger figures, and FF is measured
because hold is checked there. The tree has no clock mux, so the arrivals of
``shift`` are those of ``func``, which is where they are measured.

OCV enters in the setup and hold checks, not in the skew. Sign-off times every
path with 5% early and late derates on cells and wires, and it takes the
derate off the part of the tree that the launching and the capturing flop
share. The earliest early-derated arrival against the latest late-derated one
would instead charge the derate on the whole insertion, shared trunk included,
and between flops that exchange no data. We therefore judge the balance of
the tree at one corner and leave OCV to the path checks, which see it only on
the unshared branches. The derated spread is reported beside the judged
figures, so that the tree can be compared with blocks that quote it.

Resets
------

Each domain has its own active-low reset port (rx_rst_n0 to rx_rst_n3,
core_rst_n, ring_rst_n). It is asserted asynchronously and released through a
two-flop reset synchronizer in its domain. Where logic must see another
domain's reset, that reset has a synchronizer of its own into the logic's
clock. These 16 synchronizers are the only flops with an asynchronous reset.
Every other flop resets synchronously or not at all, because ASAP7's scan
flops have no reset pin.

Every valid and control flop of a pipeline is reset, and only data flops go
without one. A pipeline is therefore empty after one edge of reset and needs
no flushing.

================ ===========================================================================
Reset alone      What it does
================ ===========================================================================
rx_rst_nN        Lane N's receive logic and its elastic buffer pair. The lane's reset
                 reaches the release controller through its synchronizer, and alignment
                 of all lanes is dropped at once. The lane's deskew write address and
                 the controller's copy of its count are core state and run on, so they
                 stay consistent. Everything else runs on.
core_rst_n       All core state: alignment, deskew, release and output, matchers,
                 histograms, scan engines, triggers, registers and counters. Every elastic
                 buffer pair and the core half of the ring bridge. The lanes keep their lock.
ring_rst_n       The ring node and both halves of the bridge. Core registers keep their
                 values, and the record stream and histograms run on.
================ ===========================================================================

Each reset port must stay low for at least 40 ns with every clock running. The
longest clock period is the ring's 8 ns, and the reset has to clear three
kinds of state in that time:

* Flops with a synchronous reset need one edge of their clock while the reset
  is seen. The synchronizer output falls with the port, so one period is
  enough, 8 ns at most.
* A data synchronizer has no reset. Where it carries a pointer or a toggle,
  its source must be reset and the two stages must then take in the reset
  value before the destination leaves reset. The longest case is the bridge's
  acknowledge toggle from core_clk into ring_clk. Its source is reset within
  0.94 ns and its two stages have taken the new value within two ring_clk
  periods, 17 ns in all. The ring request toggle into core_clk takes 8 ns and
  two core periods (10 ns), and the Gray pointers between a lane and the core
  take at most 2 ns and two lane periods (6 ns).
* Handshakes are cleared by resetting both of their ends together, which the
  bridge and the elastic buffers do when either reset is asserted. Their
  synchronizers are flushed as above.

So 17 ns would do. 40 ns gives five ring_clk periods, 20 lane periods and 42
core periods, which covers a port that falls just after an edge and one edge
of metastability in each synchronizer, with margin. Memories are not cleared
by the reset pulse. The histogram copies are cleared in 128 cycles after the
core reset ends, and nothing is released until then. The deskew and tag
memories are only used at addresses that have been written since.

When several resets are asserted together, each domain resets as above, and
each elastic buffer and the bridge start once both of their resets have ended,
in whichever order the ports rise.

Modes
-----

The block has two modes. In ``func``, test_mode and scan_en are 0 by case
analysis. In ``shift``, every clock port runs at 10 ns, test_mode is 1 and
scan_en is left free, so the shift and the capture paths are both timed at 100
MHz. Clock gates take scan_en on their test enable, and under test_mode the
reset synchronizer outputs follow the reset ports, so scan controls every
reset.

Shift pulses every clock together, and each capture pulse clocks one domain
alone. No edge then launches and captures a path between two domains: in
shift every flop takes its own chain's input, and in capture the other
domains stand still. So the crossings keep their functional bound in
``shift`` and have no hold check there, as in ``func``. Patterns that pulsed
two domains in one capture would need that hold check, and the layout is not
built to meet it.

There are eight scan chains, one for each lane clock, one for ring_clk and
three for core_clk. No chain crosses a clock, so no lockup latch is needed,
and no chain ends on the first stage of a synchronizer.

Memories
========

===================== ============ =========================== =========== =====================
Use                   Macro        Count                       Size (um)   Clocks
===================== ============ =========================== =========== =====================
Deskew, one per lane  64x64 1R1W   4                           8.36 x 28.0 read and write clocks
                                                                           on core_clk
Tag table, per slot   256x32       4                           8.36 x 42.0 core_clk
                      one port
Histogram copy, per   128x64 1R1W  4 x HISTOGRAMS (12)         8.36 x 33.6 read and write clocks
histogram and slot                                                         on core_clk
===================== ============ =========================== =========== =====================

The macros are ``fakeregfile_64x64``, ``fakeram7_256x32`` and
``fakeregfile_128x64``. Each sits behind a wrapper, and the project has its
own simulation model of each, since the kit's are stubs or have other ports.
At three histograms there are 20 macros with 36 clock pins.

A read of the word that is written on the same edge is undefined in the two
1R1W macros, and the models return the inverse of the old word there, so any
use of such a read shows as wrong data. The design never uses the data of
such a read. The increment loop and the scan take the forward register
instead, and a deskew row is read only after the controller has seen it
written, and never overwritten before it is read (see Deskew room). In the single-port
tag table a write leaves the read data unchanged.

The macros' Liberty views are for the typical corner only. Their timing takes
a 10% derate, and every figure that rests on them is an estimate.

Floorplan
=========

The block sits in the channel between the SerDes quad to the north and the
capture buffer to the south, and it is as long as the quad. Its outline is
3.5:1. The data flow sets the regions: each lane comes in at its PHY position
on the north edge and goes down into its own column, the lanes meet in the
release controller in the centre, and the analysis spreads out along the south
half.

Outline
-------

The outline was sized from a starting utilization of 52%, counted as cells,
taps and macros over the core area on the scan netlist before repair. Until
the first synthesis it rested on the estimate below.

================================================ ===============
Item                                             Area (um2)
================================================ ===============
14,000 scan flops at 0.36 um2                    5,040
24,000 other cells at 0.09 um2                   2,160
4 deskew macros (8.36 x 28.0)                    936
4 tag macros (8.36 x 42.0)                       1,404
12 histogram macros (8.36 x 33.6)                3,371
Cells and macros                                 12,911
Core at 52%                                      about 24,800
================================================ ===============

A 3.5:1 core of 24,800 um2 is about 295 um wide (W) and 84 um high. These
figures are estimates and are replaced by the outline that 52% gives on the
synthesized netlist.

The first synthesis of the whole block at three histograms, the frozen RTL
(commit 44e1334) and the same RTL synthesized at high effort with each reset
synchronizer built in place gave the figures below. The last column is the
block's outline, now fixed.

==================== ============ ============ ============ ==============
Item                 Estimate     First        RTL freeze   High effort
                                  synthesis
==================== ============ ============ ============ ==============
Cells                38,000       76,832       78,510       72,774
Flops                14,000       15,906       16,329       16,359
Cell area (um2)      7,200        12,014       12,328       11,805
Tap area (um2)                    187          182          180
Macro area (um2)     5,711        5,712        5,712        5,712
Core area (um2)      24,800       34,470       35,037       34,096
Outline (um)         295 x 84     353.4 x      356.29 x     351.54 x
                                  101.0        101.79       100.44
Utilization          52%          52.0%        52.0%        51.9%
==================== ============ ============ ============ ==============

The die is 351.54 um wide and 100.44 um high, 35,309 um2, with a core margin
of 1.35 um on every side, so the core holds 362 rows of 6,460 sites. The RTL
is unchanged since freeze. The synthesis change came from the cell count (see
the run record on the synthesis cell count).

From here on the outline is fixed. The floorplan takes the die and core
margin as figures and no longer derives them from the netlist, and
`make check-floorplan` fails when the placed block differs from 351.54 x
100.44 um. The derivation above stays as the reason for the figures.

Regions
-------

* North half, under each lane's pins: the lane's input flops, block lock,
  descrambler, elastic buffer and synchronizers within about 20 um of each
  other, so the Gray buses stay short. Below them the lane's align logic and
  its deskew memory, with the memory's pin edge facing the logic.
* Centre column, about W/2 +/- 30 um: the release controller, row buffer and
  output stage, the four matchers with their tag memories facing the centre
  line, the trigger logic, the record and trigger pins and the core_clk root at
  mid-south.
* South half, either side of the centre: one cluster per histogram, with its
  four copies as two facing pairs, each increment loop beside its memory's
  pins and the scan adders between them. A first estimate gave a cluster
  about 55 um. Each pair needs a 15 um channel for its two loops (about 680
  cells on each memory's nets), since a narrower one pushed the outer loop
  behind its memory in the first placements, so a cluster is about 67 um
  wide. The clusters are centred at about 0.3W and 0.7W, then 0.1W and 0.9W,
  and three histograms take the first three. A cluster at 0.1W or 0.9W is
  held inside the core edge. Slot values reach the clusters through pipeline
  flops.
* West and east edges: the ring input and output registers, and the ring node
  by the west edge.

Memory placement
----------------

Every memory is placed next to the logic that drives its pins, with its pin
edge facing that logic, and is found by its instance name rather than by a
fixed coordinate. A check on the placed block holds every memory to that
rule. The four deskew memories sit in the north half, one under
each lane, so a lane's writes stay short and the release register beside
each memory is the only long path from the centre. The tag memories sit in
the centre column with their pins towards the centre line, since the matchers
take their records from there. The two inner ones share a 14 um channel and
the outer ones have 8 um each. Each histogram's
four copies form two facing pairs in its cluster, with the increment loops at
the pins and the scan adders between the pairs, so the four copies meet again
within a short distance. The forward register of each copy hangs from the
same clock net as its memory.

Pins
----

Lane N's 68 pins are centred at x = (2N+1)W/8 on the north edge. The record
stream, triggers, core clock and reset, and the test and scan ports leave on
the south edge, in the centre. The ring clock, reset and input enter on the
west edge, and the ring output leaves on the east edge. North and south pins
are on M5, west and east pins on M4. Signals route on M1 to M7, and M8 and M9
carry power.

Clock trees and power
---------------------

The core tree starts at mid-south with a trunk along the strip on M6 and M7 in
LVT or SLVT buffers. It must reach every flop and all 36 memory clock pins
within the limits of Insertion and skew. Each memory's clock pins take about
25 fF each, as much as 40 flops, so they get a buffer of their own. The memory's forward register hangs in four groups of 16 flops from
buffers on the same input net. Each lane tree is local to its lane and has the
same limits, and its input flops sit on a short branch for hold. Each lane
clock and the ring clock enter through a buffer at the pin. The ring tree
starts at the west edge. Clock gates hang eight to a buffer, so that no clock
pin sees more than 60 ps of slew at TT.

The grid has rails on M1 and M2 and a strap layer on every metal from M5 to
M9, each joined to the next one up: M5 at a 3.6 um pitch, M6 at 10.8 um, M7 at
5.4 um and M8 and M9 at 10.8 um, with the block's supply pins on M9. The
memories draw most of the power, so each gets M5 straps every 2.16 um and M6
straps every 5.4 um over it. Static IR drop is limited to 2.5% at each
rail. The memories are taken at 1.6 mW per 128x64, 0.8 mW per 64x64 and 0.9 mW
per 256x32.

Sizes and budgets
=================

Timing budgets are taken at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.
Setup uncertainty is 3% of each period and hold uncertainty 10 ps.

Increment loop
--------------

The loop is the longest path of the core that cannot be pipelined. In one core
period of 941 ps it carries the memory's read data, the forward select, the
32-bit saturating increment, the half merge and the write setup.

=========================================== ==========
Term                                        ps
=========================================== ==========
Core period                                 941
Setup uncertainty, 3%                       -28
Memory clock to read data, 218 + 10%        -240
Memory write setup, 50 + 10%                -55
Left for logic, wires and skew              618
=========================================== ==========

We aim at 450 ps of logic. The rest covers the skew between the forward
register and the memory. With the tree's full 80 ps of skew and OCV on the
unshared path, the 618 ps would fall to about 523 ps, which is why the two
share one clock net.

Ports
-----

===================================== ====================================================
Path                                  Budget
===================================== ====================================================
Lane input to its first flop          1,999 - 60 - 900 = 1,039 ps plus the capture flop's
                                      clock insertion. For hold the data must arrive
                                      100 ps plus the path after the clock, later than
                                      that insertion plus 10 ps, so the input flops sit
                                      on a short branch of the lane tree.
record_data, record_valid             941 - 28 - 380 = 533 ps after the mean core clock,
                                      from a flop at the pin. record_valid also passes
                                      the AND with the synchronized core reset, and its
                                      path from core_rst_n is held to 600 - 380 = 220 ps.
record_ready to its load enables      533 ps to the output register and skid entry,
                                      about 260 loads
trigger                               941 - 28 - 470 = 443 ps, from a flop at the pin
ring_in, ring_out                     8,000 - 240 - 4,000 = 3,760 ps, register at the edge
===================================== ====================================================

The capture buffer's own budget for record_ready is not in the requirements,
and we give it the record stream's 0.38 ns.

Gray pointer buses
------------------

There are eight Gray buses of 4 bits, a write and a read pointer for each
lane. Each bit must reach its first synchronizer stage within 600 ps of its
source flop, and the bits of one bus must arrive within 150 ps of each other.
Against the 941 ps core period and the 2 ns lane period, the skew limit keeps
a sample from ever seeing two bits of one change apart. Both figures are
measured on the routed parasitics by the project's own script, since the
timing check of a maximum delay says nothing about skew.

Elastic buffer depth
--------------------

A write is seen by the core after two core edges and popped at the next one,
and the read pointer returns to the lane after two lane edges. The round trip
is about 9 ns, or 5 entries of 2 ns. The buffer holds 8, so it cannot overflow
while both clocks run within their ppm.

Scan cadence
------------

A beat takes one core cycle, and the scan can read only in cycles with no
beat. At full load every lane runs at +200 ppm with no fill, and markers are
removed from the stream, so the beat rate is

   2 x 500 MHz x (1 + 200 ppm) x 16,383/16,384 / 1,062.5 MHz = 0.94131 beats a
   cycle,

and at least 5.87% of cycles are free. A visit reads 128 words, so its reads
take 128 / 0.0587 = 2,181 cycles, or 2.05 us. The engine adds about 12
cycles a visit to form q x T and to empty its adder pipeline (an idle visit
takes 140 cycles), which gives 2,193 cycles, or 2.06 us, against the 2.5 us
limit.

Only a cycle in which a copy has a hit is lost to the scan, and the worst case
is a histogram that every record hits. A stall of S cycles only moves free
cycles earlier, since no beat is counted during it. After it the backlog
drains at 0.0587 beats a cycle with no free cycle for the scan. The backlog is
about 0.94S beats plus about 8 beats, the four rows that the row buffer may
hold. A visit that starts just after such a stall is delayed by the whole
drain. With at most 8 stalled cycles in any 2.5 us the backlog is about 15.5
beats and the drain about 265 cycles. The reads of the worst visit then take
about 2,450 cycles, or 2.31 us, and the whole visit about 2,462 cycles, or
2.32 us. A 20-cycle stall would give about 2,650 cycles (2.49 us), so the
interface limits the stalls to 8 cycles in any 2.5 us for the cadence.

No fixed slot can be reserved for the scan instead, because one cycle in 17
would leave 16/17 = 0.94118 beats a cycle, below the 0.94131 needed.

Deskew room
-----------

The controller's copy of a lane's write count lags the memory writes by two
cycles, and a release reads the memory two cycles after the decision, so at
most 5 writes are unseen when a row is released. The controller therefore
declares an overflow when a lane holds 59 blocks that are written and not
released, so a released row is never overwritten before it is read (59 + 5 =
64).

With 50 blocks of measured skew, the earliest lane holds about 51 blocks,
which leaves room for 8 to 9 more. A row holds its credit for about six
cycles, from the release decision until its second beat has moved into the
output register or the skid entry. At full rate rows are released at
0.94131 / 2 = 0.47 a cycle, so about three of the four credits are in use
when a stall starts, and the stall releases only about one more row. After
that no row is released while each lane still writes 0.47 blocks a core
cycle. The 9 to 10 blocks of room then last 19 to 21 cycles, so the capture
buffer can hold record_ready low for about 20 cycles at 48 blocks of skew,
and a single stall of 21 cycles can overflow the memory in some phases. This
is derived from the pipeline depths. The bench's backpressure run shows only
its two ends at 48 blocks of skew: a 14-cycle stall loses nothing, and a
400-cycle stall overflows. A longer stall is counted as a deskew overflow and
forces realignment.

The room is smaller just after a set of markers, because the release waits
at the recorded markers until their check ends. When every recorded marker
is at its expected address, the check ends at most 8 blocks past the latest
lane's marker, so a lane at 50 blocks of skew can reach 58 of its 59 blocks,
and a stall in that short time can overflow the memory. When a recorded
marker is off its expected address and a lane's marker is missing, the check
can end only at expiry, and the release waits up to 107 cycles. A lane far
enough ahead then reaches 59 held blocks first. DESKEW_OVERFLOWS counts one
and alignment is dropped, and AM_CHECK_FAILS and SKEW_ERRORS do not count.

Matcher ages
------------

A row takes 2 ns, so 2^30 rows take about 2.1 s. A tag is closed as stale
between 2^31 and 3 x 2^30 rows (4.3 s to 6.4 s) after its start, before the
32-bit count can wrap at 2^32 rows (8.6 s).

Cells
-----

The first estimate was about 38,000 synthesized cells, which the clock trees,
repair and hold buffers would take to about 50,000 placed instances. After the
first synthesis ``HISTOGRAMS`` is set to the value from 2 to 4 that comes
nearest to 50,000 placed instances and 20 memories. SLVT cells are held to 32%
of all cells, and LVT gives the flops and most logic.

A trial synthesis of the analysis half alone, at the slow corner with
estimated wires, already exceeds that estimate. Its largest parts at three
histograms are the four matchers (5,716 cells each) and the three
histograms (9,263 each).

=========== ======== ========= ======================
HISTOGRAMS  Cells    Registers Memories in the half
=========== ======== ========= ======================
2           51,317   7,923     12
3           62,618   9,101     16
4           72,128   10,277    20
=========== ======== ========= ======================

The counts at 2 and 4 histograms were taken before the last small changes.
The whole block at three histograms has 76,832 cells before the trees and
repair (see Outline), well above the 50,000 placed instances that the count
was to come nearest to, and the first placement had 88,715 instances. Even two
histograms, the least that the architects accept, give 51,317 cells in the
analysis half alone, so ``HISTOGRAMS`` stays at 3, the planned
value and the only one that gives 20 memories.

The early figure came from a register count of about 14,000 flops at one gate
each. The real block has 16,359 flops and about 3.4 other cells a flop, mostly in the matchers' tag compare, the histograms' increment and
forward path, and the scan engine's adders. The planned size is therefore
corrected to 73,000 logic cells in synthesis, from the 72,610 that the frozen
RTL gives at high effort. The early estimate of about 50,000 placed instances
stays in this section as the figure that the plan started from.

Core clock rate
===============

Release 1.3 runs core_clk at 1.0625 GHz (0.9411 ns), and a grade at 1.125 GHz
(0.8889 ns) is planned. A few of the block's times are counted in core cycles,
and each count was chosen for 0.9411 ns. The table lists every count of core
cycles in the RTL of release 1.3, what it is derived from, and what the faster
clock needs. Counts in lane blocks (block lock, the marker spacing of 16,384
blocks) and in rows (the timestamp) follow the lanes, and they appear here
only where a core-cycle count depends on them. T is the core period.

=============================== ================ ====================================== ==================================
Count                           At 0.9411 ns     Derived from                           At 0.8889 ns
=============================== ================ ====================================== ==================================
Marker window, WINDOW_CYCLES    106 cycles,      50 block periods of 1.9996 ns          112 cycles (99.56 ns), the only
                                99.76 ns         (99.98 ns) in whole cycles, bounded    value within the bounds (see
                                                 as below                               below). 106 cycles are 47.1 blocks
End of a marker check           expiry in cycle  the window, or a lane that has         cycle 113. MISSING_MARGIN no change,
                                107, or          written MISSING_MARGIN = 8 blocks      since it counts blocks and the
                                MISSING_MARGIN   past its expected marker address       window stays 50 block periods
Deskew overflow, OVERFLOW_FILL  59 blocks        64 rows less the 5 writes that a       no change. The lanes write 0.44
                                                 release can miss in 5 cycles, at       blocks a cycle, so at most 3
                                                 most one write a cycle (Deskew room)   writes are missed
Deskew room under a stall       about 20 cycles  8 to 9 blocks of room and about 1 row  no change. About 21 cycles (19 ns)
                                                 moved to the row buffer, at 0.47       at 0.44 blocks written a cycle
                                                 blocks written a cycle (Deskew room)
Stall limit of the record       8 cycles low in  the drain of about 0.94 S + 8 beats    no change. The worst visit takes
interface                       any 2.5 us       at 0.0587 beats a cycle (Scan          1,302 cycles (1.16 us), and the
                                                 cadence)                               deskew room bounds a stall first
Scan visit                      128 reads in     5.87% free cycles at full load, so     no change. 11.1% of cycles are
                                free cycles and  2,193 cycles (2.06 us) against 2,656   free, so 1,165 cycles (1.04 us)
                                about 12 more,   in 2.5 us (Scan cadence)               against 2,812 in 2.5 us
                                140 when idle
HIST_MAX_REVISIT                core cycles      the interval between visit starts      no change. It is read in cycles
                                                                                        of 0.8889 ns
Row buffer, ROW_CREDITS         4 rows           the 5 edges from a release decision    no change
                                                 to the port, 8 beats
Elastic buffer                  8 entries, a     two core edges to see a write, one to  no change. About 8.8 ns, 5 entries
                                round trip of    pop it, two lane edges for the read
                                about 9 ns       pointer (Elastic buffer depth)
Ring bridge                     two core edges   a toggle handshake with held data      no change. The handshake waits
                                for the request  from the 125 MHz ring                  for its toggles, whatever the
                                toggle                                                  ratio of the clocks
Histogram clear                 128 cycles       one word a cycle                       no change (114 ns)
Reset length                    40 ns, 42 core   the longest clearing, 17 ns (Resets)   no change, 45 core periods
                                periods
Fixed pipelines                 2 report stages, logic depth, with no bound in time     no change
                                5 edges to the
                                port, 7 to a
                                histogram, 3 for
                                the loss toggle,
                                8 prepare cycles
Matcher ages                    no core count    2^30 rows an epoch (Matcher ages)      no change
=============================== ================ ====================================== ==================================

Only the marker window must change for 1.125 GHz. The timing budgets under
Sizes and budgets scale with the period rather than with a count. The
increment loop, for example, keeps 889 - 27 - 240 - 55 = 567 ps for its logic
at 0.8889 ns, against 618 ps now.

Marker window
-------------

A marker reaches the core through the two-stage synchronizer of its lane's
write pointer, and with metastability the pointer can take one cycle more. So
each marker is seen up to two core cycles late, and two markers can be seen up
to two cycles closer or further apart than they were written. A window of W
cycles, which accepts markers seen in cycles 0 to W and expires in cycle
W + 1, then always accepts a skew of up to (W - 1) T and always refuses one of
(W + 2) T or more.
The interface promises that 49 blocks are accepted and 51 refused, so with the
lanes at -200 and +200 ppm

   (W - 1) T >= 49 x 2.0004 ns = 98.02 ns, and (W + 2) T <= 51 x 1.9996 ns = 101.98 ns.

At 0.9411 ns these bounds allow 105.2 to 106.4 cycles, which leaves 106
(WINDOW_CYCLES, cycles 0 to 106 and expiry in 107 as the interface states
them). At 0.8889 ns they allow 111.3 to 112.7, which leaves 112, and the
interface's cycles become 0 to 112 and expiry in 113. A window of 113 cycles
would accept 51 blocks in some phases. Both values are 50 block periods in
whole cycles. The 7-bit window counter holds up to 127 cycles, and the 6-bit
skew count holds the 50 blocks of the window at either rate, so only the
constant changes.

The simulator has no metastability. In the bench a marker is moved by less
than one cycle, so the window accepts up to W T and refuses from (W + 1) T.
The bench also sends each lane's blocks on that lane's own clock edges, which
adds up to about one block of phase to a skew set in whole blocks.

Runs at 0.8889 ns
-----------------

Release 1.3's bench at 0.8889 ns fails six of its twelve runs on release 1.3's
sources, with the bench's cycle counts derived from the period or not (runs K3
and K4). Every fail comes from the marker window. At 0.8889 ns 106 cycles are
94.2 ns or 47.1 blocks, so the workload, workload_fast, align, backpressure
and matcher runs, whose lanes span 48 blocks of skew, never align, and report
that no record left the block. The backpressure run's lines on the backlog
under cyclic ready and on the 400-cycle stall follow from that. The resets run
sees the markers of the two lanes that lag by 48 blocks after an unequal
core_clk stop only after the window has expired. Alignment is then dropped
instead of realigned, so REALIGN_COUNT reads 4 against 5 and SKEW_ERRORS 1
against 0.

With the window at 112 cycles in a study copy (diagnostic runs B3 to B5, with
the marker times printed in B4 and B5), two causes in the bench remained, and
both are fixed (see Verification):

* The workload runs measured records_per_cycle over the 64 cycles after each
  stall. At 0.8889 ns an 8-cycle stall leaves about 7.1 beats, which drain at
  0.111 beats a cycle in about 64 cycles, so the window could end on a cycle
  with no beat and read 3.938 (63 beats in 64 cycles). The window is now half
  the drain of a stall at the limit, 64 cycles at 0.9411 ns and 32 at
  0.8889 ns.
* The align run's damaged fill before lane 1's marker adds a block to lane
  1's delay, which the bench had set to 48 blocks. At the next markers lane
  1's marker came 99.91 ns after lane 0's, a skew of 50 blocks, which the
  interface lets go either way. At 0.9411 ns that is 106.16 cycles and it was
  accepted. At 0.8889 ns it is 112.39 cycles, and the counters show that it
  was seen in the expiry cycle, which keeps the phase and counts one check
  failure, so AM_CHECK_FAILS read 5 against 4. The bench now sets lane 1 to 47
  blocks before the fill, so that the next marker comes at 49 blocks.

With both fixes the bench passes all twelve runs on study copies with the
window at 117 cycles at 0.85 ns, 112 at 0.8889 ns and 108 at 0.92 ns (run K5),
each the value that the bounds above give. The grade therefore needs WINDOW_CYCLES = 112, and the
interface's cycles 0 to 112 with expiry in 113.

Range of release 1.3
--------------------

The marker window sets the range of core periods in which release 1.3 as it
is meets its interface:

* (106 - 1) T >= 98.02 ns keeps 49 blocks accepted, so T >= 0.9335 ns. The
  requirements ask for 48 blocks (96.02 ns), which holds for T >= 0.9145 ns.
* (106 + 2) T <= 101.98 ns keeps 51 blocks refused, so T <= 0.9443 ns.

So release 1.3 meets its interface from 0.9335 to 0.9443 ns (1.059 to
1.071 GHz). The scan cadence comes next at the slow end. Its worst visit, with
the allowed stalls and every lane at +200 ppm, reaches 2.5 us at about
0.9453 ns, and with no stall at about 0.951 ns. Above 0.9999 ns rows arrive
faster than the port takes beats, and the deskew memories overflow.

The bench runs from 0.85 to 0.9411 ns only. On release 1.3's sources it passes
at 0.935 ns and at 0.9411 ns (runs K5 and K2). At 0.925 ns, below 0.9335 ns,
the align run fails where a damaged fill makes lane 0 open the window one
block early. Lane 1's marker then follows 49 blocks and the lanes' phase
later, which the 106 cycles of 0.925 ns (98.05 ns) no longer accept, so
AM_CHECK_FAILS reads 4 against 3 (run K5). The slow end beyond 0.9411 ns is
derived here and not run by the bench.

Release 1.1
===========

Release 1.1 changes one rule of the lane receive path (see Alignment) and is
built as a functional ECO on the routed database of release 1.0, so that the
floorplan, the placement, the clock trees and the routing of every untouched
net stay as signed off. The RTL change is kept as a patch of the sources
(``eco/release-1.1.patch``), which make applies to a copy under ``build/``.
Release 1.0 still builds from the unpatched sources.

The rule needs one term in each lane. When a marker is repeated, the marker
count is 0, so the due rule cannot fire and the block is taken only as an
exact marker. The next state of ``block_valid_q`` is therefore its old next
state and not (``marker_exact_q`` and ``marker_known_q`` and a zero
``marker_count_q``). Every input is an existing register, so no flop, scan
cell or clock-tree sink is added. Each lane needs five gates: three AND
gates over the complemented outputs of the 14 count bits (5, 5 and 4 inputs),
a NAND3 that gives "count not zero", and an OA31 that gates the old next
state. The kit's NAND4 and NAND5 come only in the sizes that synthesis does
not use, so the zero test takes the AND gates. The gates go into free sites
next to the registers that they join, and no placed cell moves.

This estimate sets the goals of the ECO's sign-off configuration.

=============== ======== ====================================================
Figure          Goal     Derivation
=============== ======== ====================================================
cells_added     20       five gates in each of four lanes
cells_removed   0        no logic cell goes; the fillers under the new gates
                         are not counted
cells_moved     0        new gates in free sites only
nets_rerouted   100      20 new nets, and 17 nets a lane whose pins change
                         (the old next state, the two flags, 14 count bits),
                         88 in all, with 12 for nets that the router moves
                         aside
=============== ======== ====================================================

The paths through the new gates stay in the lane clocks, whose setup slack
at the lane's ``block_valid_q`` exceeds 800 ps at SS. Each count bit gains one
load. Chain 2 of the scan ends at a count bit of lane 2, so ``scan_out[2]``
leaves a few picoseconds later, and release 1.1 has timing views of its own.
Its abstract and pin list equal those of release 1.0.

Release 1.2
===========

Release 1.2 lays out the sources of release 1.1 again, from synthesis, on a
floorplan drawn from the wires between the units, and adds spare cells for
metal-only fixes. Its function, pins, pin orders and outline are those of
releases 1.0 and 1.1, so it drops into the chip in place of either. The two
earlier releases still build as before. The stage scripts of release 1.2 are
in ``flow/mapusa_htg_release12``, where the stages that it shares with
release 1.0 source that release's files, and its build goes to
``build/release12``.

Units and their wires
---------------------

The table below comes from ``scripts/unit_wires.py`` on the synthesized
netlist of release 1.2 (``make unit-wires`` writes ``doc/unit_wires.rst``,
which lists every connection of 30 bits or more). A register belongs to the
unit that its name gives, and a gate to the unit whose registers and RAM pins
it feeds most. A wire is one register or RAM output bit that reaches a
register or RAM input of another unit, through any number of gates.

======================== ========= ============ ==========
Unit                     Cells     Cell area    RAM area
                                   (um2)        (um2)
======================== ========= ============ ==========
Lane receive (each)      about     394          none
                         1,980
Lane deskew (each)       about 310 38           234
Release controller       2,372     348          none
Row buffer and output    2,745     565          none
Matcher (each)           about     820          351
                         6,230
Histogram copy (each)    about     147          281
                         1,160
Histogram input (each)   about 630 98           none
Scan engine (each)       about     440          none
                         3,060
Trigger                  4,637     641          none
Register ring            3,708     638          none
All                      72,619    10,594       5,712
======================== ========= ============ ==========

The widest flows are these, in bits:

* each matcher takes 102 from the row buffer, sends 39 to the input of every
  histogram and 128 of counters to the register ring, and has 74 to its own
  tag RAM;
* each histogram copy sends 133 to its scan engine, and each scan engine 122
  to the trigger and 108 to the register ring;
* the register ring sends 424 to the trigger and 81 to every copy;
* each lane sends 67 from its pins to its receive path and 69 into its
  deskew RAM, and each deskew RAM 64 to the row buffer.

A matcher has only 74 wires to its tag RAM against 297 to the other units.
With the tag RAMs in one group at the centre, as in release 1.0, global
placement drew the four matchers, 3,300 um2 of cells, to where room was free
at the east end, 96 to 167 um from their RAMs (median distance of their
registers from the RAM's pin edge). Release 1.2 therefore gives each matcher
a region of its own at its RAM's pins, and makes room for the regions by
moving the third histogram cluster to the east end. The lanes' receive paths
had drifted too, lane 1's to 50 um west of its pins in release 1.0 and to
100 um in the first floorplans of 1.2, where the register ring and the
trigger took the room under its pins, so each lane also gets a region under
its pins.

Floorplan
---------

From west to east along the south edge the block holds the clusters of
histograms 2 and 0, at 0.1W and 0.3W as in release 1.0, the row of tag RAMs,
and the cluster of histogram 1 at the east end. The clusters are built as in
release 1.0, each 67.4 um wide with its copies in two facing pairs. Copy s
takes its values from matcher s, so in each cluster the copy of the nearest
matcher sits at the end next to the tag row.

=================== ===================== ===================== ============================
RAMs                x (um)                y (um)                Pins
=================== ===================== ===================== ============================
Histogram 2         1.4 to 68.9           1.4 to 35.0           into the two channels
Histogram 0         71.8 to 139.2         1.4 to 35.0           into the two channels
Tag 0, tag 1        143.5, 178.8          15.4 to 57.4          east
Tag 2, tag 3        236.8, 272.1          15.4 to 57.4          west
Histogram 1         282.7 to 350.1        1.4 to 35.0           into the two channels
Deskew, lanes 0, 1  14.1, 120.1           59.1 to 87.1          east (towards the lane)
Deskew, lane 2      293.3                 59.1 to 87.1          east (towards lane 3's RAM)
Deskew, lane 3      329.1                 59.1 to 87.1          west (towards the lane)
=================== ===================== ===================== ============================

The tag row stands in the 143 um between the clusters. Its RAMs stand 14 um above
the core edge, which leaves a band under the row for the output stage by the
record pins. Tags 0 and 1 face east and tags 2 and 3 face west, so that each
RAM has a channel of 23.7 um at its pins, clear of the keep-outs, and the two
inner ones share a double channel of 49.6 um between their RAMs in the
middle. During global placement each
matcher is held in a region made of its channel and its RAM's column, from
the bottom of the RAM upwards, until the region holds twice the matcher's
cell area (a density of 50%, near the 45% to 55% that the block reaches after
placement). The regions reach 78.6 to 80.5 um. Each lane's receive path and
elastic buffer take a band 60 um wide under its pins, from the north edge
down to 81.5 to 83.7 um, sized the same way. The regions are taken away
before repair and legalization, so that buffers and the tree may use any
site. With them the median distance of each matcher's registers from its
RAM's pin edge fell from 134 to 168 um in release 1.0 to 32 to 33 um, and
that of each lane's front registers from its pin row is 22 to 27 um.

A deskew RAM stands outboard of its lane, in a column that no other RAM
uses, since a RAM above a RAM leaves the wires across that column only M6
(see the global-route record of release 1.0), and never within the tag row's
span. The middle of the block carries the matchers' wires to the register
ring and to the western clusters, and a deskew RAM there blocks M2 and M4 in
the band that they use. Lanes 0 and 1 take the nearest free column to their
west, and lanes 2 and 3 the two channels of the east cluster, lane 2's RAM
73 um east of its pins. That RAM faces lane 3's RAM across the channel
between them, where the logic of both sits, since facing its own lane it
turned its pins away from its cells. Lane 2's write data (69 bits) and read
data (64 bits) run about 73 um further than in release 1.0, on core_clk
paths whose slack the run record gives.

=============================== ========== ========== ============= ============
Area after placement            Core       RAMs with  Cells and     Density
                                (um2)      a 1.08 um  taps (um2)
                                           keep-out
                                           (um2)
=============================== ========== ========== ============= ============
West, histograms 2 and 0        13,786     3,644      4,593         45.3%
Middle, tag row and matchers    13,605     1,858      6,137         52.2%
East, histogram 1               6,704      2,139      1,824         40.0%
=============================== ========== ========== ============= ============

The figures come from the placed database of run N13 (see the run record of
the release 1.2 floorplans). With the 2.16 um keep-out at each pin edge the
densities rise by about one point.

The core_clk tree keeps the trunk of release 1.0 along the strip, and each
RAM gets its own leaf buffer at its clock pins, found by name. Counted along x
and y from the core_clk pin at mid-south, the farthest RAM clock pins are
those of the deskew RAMs of lanes 0 and 3, about 226 um away at each end,
against about 217 um in release 1.0, and the histogram RAMs at the two ends
stand about 184 um away. The tree is therefore balanced east to west as
before, with about 9 um more to each far end, and its insertion should stay
within a few picoseconds of release 1.0's 297 ps at SS, against the limit of
350 ps. The tag RAMs now spread over 137 um instead of 61, on four columns
of the trunk instead of two. The lane trees stay local to their lanes, and
the deskew RAMs are clocked by core_clk. The power grid is the same script,
with a macro grid over every RAM found by its master. The east cluster's
span now holds four histogram RAMs and the deskew RAMs of lanes 2 and 3, 8.0
mW, against 7.2 mW for a western cluster with one deskew RAM in release 1.0,
so its static drop may rise by about a tenth, to about 1.6% against the
limit of 2.5%. The tag RAMs stand further apart than before. Each of these
is measured on the routed block (see the run record of release 1.2).

Spare cells
-----------

Release 1.2 carries 840 spare gates and flops, 1.06% of the 78,900 logic
cells that placement leaves (1.16% of the 72,600 of synthesis), in 40
islands on a grid of 8 by 5 over the core, one island every 43.6 um along
the block and 19.5 um across it. An island that falls on a RAM's keep-out
moves along its row to the nearest place where all of it stands clear of
every keep-out. Every point of the core lies within 44 um (Manhattan) of an
island. Each island holds 21 spare cells and its tie cell, all RVT:

=============================== ====== =============================================
Cells                           Count  For
=============================== ====== =============================================
INVx2, BUFx2                    2, 1   polarity and a stage of delay
NAND2x1, NOR2x1                 2, 2   any small function
AOI21x1, OAI21x1                1 each a gated enable or a set and clear
AND2x2, OR2x2                   1, 1   enables
AOI22x1, OAI22x1, AO22x1        1 each a two-way select (AO22 with an inverter is
                                       the multiplexer, which the kit lacks)
AND4x1, AND5x1, NAND3x1, OA31x2 1 each the gates of release 1.1's fix
XOR2x1                          1      a counter bit or a compare
SDFHx1                          2      a register in any clock domain
TIELOx1                         1      the island's tie
=============================== ====== =============================================

Every input of a spare cell, the flops' clock, data, scan input and scan
enable among them, is tied to the island's TIELO output, and no output is
connected. The cells are dont_touch, so no repair resizes or removes them,
and they are placed after global placement and legalized with the rest. The
spare flops are on no scan chain and no clock tree.

A metal-only fix connects a spare gate by cutting its inputs off the tie net
and wiring them, and its output, to the nets of the fix. The tie, the spare
and every base layer stay, and only the metal of the touched nets changes.
A spare flop joins its domain's clock by taking its clock pin off the tie net
and onto the nearest leaf net of that domain's tree that no clock gate
drives, since behind a gate the flop would be clocked only while the gate is
enabled. The islands in the north band sit about 21 um from each lane's pin
centre, and those on the west edge by the register ring. That adds one sink,
about 0.6 fF and the wire to the leaf, often 10 to 20 um, to a leaf that
drives 16 or so flops. The shift in that leaf's arrival must be measured
after the fix, and is expected to be a few picoseconds, inside the skew
limit. A spare flop joins a scan chain in its domain between two
neighbouring flops: the previous flop's output moves to the spare's scan
input, the spare's output goes to the next flop's scan input, and its scan
enable moves off the tie net onto the scan_en net, without which it would
load its data input while shifting. The chain grows by one flop and the
patterns are generated again. The new shift paths need their hold checked,
for which the island's buffer can serve. A spare flop that stays off the
chains is not tested by scan.

The islands were sized for a fix of the two-error form, which releases 1.1
and 1.2 survive without counting what it costs. Counting the rows that it
displaces was estimated at about three flops and six gates beside each lane's
receive logic (a flag set when a kept block precedes the marker, its
two-stage synchronizer into core_clk) and a few gates at the loss counters of
the release controller. The two islands of each lane's column in the north
band hold four flops and 38 gates, and the islands around the centre serve
the counters. A repeat of release 1.1's fix needs two AND5 gates a lane, so
it takes two islands. Release 1.3 is the fix. It counts the lost block and
flags the late rows rather than counting them (see Release 1.3).

Release 1.3
===========

Release 1.3 counts the data block that a lane loses in the two-error form and
flags the lane's rows that leave one row late (see Decisions and
counterexamples). It is a metal-only ECO on the final database of release
1.2 and is built from that release's spare cells, so the floorplan, the
placement, the clock trees and every base layer stay as 1.2 was signed off.
Its RTL is the sources of release 1.1 with the change below. Its pins, pin
orders and outline are those of the earlier releases, and its registers are
those of release 1.2 with the new count and the flags in LANE_STATUS[19:16].

Function
--------

In the two-error form a lane keeps a damaged fill as an error block a few
rows before its marker, and its last data block is later taken as the marker,
so the real marker that follows is dropped as a repeat. Releases 1.1 and 1.2
count only the error block, in BAD_HEADERS_N.

Each lane finds the form in its own output register, from ``block_valid_q``
and the block type in ``block_data_q[65:64]`` (01 marker, 10 error, 00 data).
A marker in that register with ``block_valid_q`` low was taken and not
passed on, which happens to a repeat and to a marker taken while the lane is
unlocked. Three flops in rx_clkN do the rest:

========================= ===================================================================
Register                  Next state
========================= ===================================================================
period_error_q            set when the lane passes an error block, cleared when it passes a
                          marker, 0 while unlocked
closed_period_error_q     at each passed marker, the period_error_q of the period that the
                          marker closes, 0 while unlocked
two_error_toggle_q        flips when a marker is dropped while closed_period_error_q is set,
                          cleared by the core reset
========================= ===================================================================

A repeat follows only a block that was taken as the marker, so the toggle
flips once for each repeat dropped right after a marker that closed a period
in which the lane passed an error block. A lone damaged fill taken as the
marker (counterexample 5) closes a period with no error block and leaves the
toggle alone. A marker taken while the lane is unlocked does the same, since
the flags are clear then.

The toggle crosses into core_clk through a two-stage synchronizer of its own
(``htg_sync``, instance ``u_sync_two_error`` in each lane's align and deskew
unit). It is a listed crossing with the 0.6 ns limit of the others (see
Clocks). A step register behind it turns each change of the toggle into a
pulse of one core cycle. The synchronizer and the step register have no
reset. The toggle is cleared by the core reset as synchronized into the lane
clock, and not by the lane's own reset, so the core never sees a step that no
loss made. While the core is in reset, the two stages and the step register
take in the cleared toggle within one lane period and three core periods,
about 5 ns, well inside the 40 ns that a reset port is held low (see Resets).

The pulse joins the release controller's loss term of its lane
(``lost_write_q``), inside that term's reset and counting gate. Each lost
block therefore adds one block, two records, to LOST_RECORDS, a few core
cycles after the repeat marker, and only from the first alignment after a
core reset. The path runs from the lane's output register through the toggle
(one lane cycle), the two synchronizer stages and the step register, and
then through ``lost_write_q``, ``lane_loss_q`` and ``lost_blocks_q`` into the
counter.

The same pulse sets the lane's sticky flag ``late_rows_q`` in core_clk, which
is held clear while the core or the lane is in reset and is read as
LANE_STATUS[16+N]. Like the elastic overflow flags, it stays set until a
reset of the lane or the core. It tells that lane N lost a block in the
two-error form since the last reset, so its rows from the error block up to
that marker left one row late.

The late rows are flagged and not counted. Counting them needs a row counter
per lane, and the spare cells near the counters, two flops an island, cannot
hold one. In RTL terms the change adds seven flops a lane, three in rx_clkN
and four in core_clk (two synchronizer stages, the step register and the
flag), 28 in all against the 80 spare flops of the block.

The count has known limits, which the window model of release 1.3 shows
(see Protocol models). A period in which a data block with a bad header is
kept as an error block, and which then ends with a damaged fill taken as the
marker, is counted as a lost block and sets the flag, although nothing was
lost and no row is late. Those are two errors in one period that are not the
two-error form, and they lie outside the errors that the block is specified
to survive (see Decisions and counterexamples). When the block taken as the
marker in the two-error form is the marker that forms the first alignment
after a core reset, its loss is counted, although the blocks before that
alignment are not. A loss of lock or a lane reset between the lost block and
the real marker means that no repeat is dropped, so that loss is not counted
and the flag stays clear. While the lanes are not aligned, a lost block can
also reach the count in the same core cycle as a block of the same lane that
is counted as written with no marker of its own, and the two then count as
one block. A dropped marker counts only while the lane is locked, so a lane
reset that starts in the cycle in which the lane takes a marker does not
count, although the reset clears ``block_valid_q`` one edge before the flags.

The gates and flops of the change map onto the spare cell types of the
islands as below, for each lane. The spare flops have only an inverted
output (QN), so the gates read the complement of each flop, and a spare
inverter or a NAND2 with both inputs joined puts a flop's true level on the
next stage's input. Where an island had no spare of the first kind left, a
wider one of the same function serves with inputs joined (AND4 or AND5 for
AND2, NAND3 for NAND2, AOI22 for AOI21, OAI22 for OAI21).

====================================== =================================================== ==============
Net or register                        Function                                            Spare cell
====================================== =================================================== ==============
passed marker                          NOR of block_valid_q's and type bit 64's QN         NOR2x1
not a passed marker                    inverter                                            INVx2
no passed error block                  OR of block_valid_q's and type bit 65's QN          OR2x2
period_error_q kept or set             OAI21 of its QN, the passed marker and the above    OAI21x1
period_error_q next                    AND with locked                                     AND2x2
closed_period_error_q kept or loaded   AOI22 select by the passed marker                   AOI22x1
closed_period_error_q next             AND with locked                                     AND4x1
dropped marker after an error period   NOR of type bit 64's QN and the closed flag's QN    NOR2x1
no loss                                NAND3 of block_valid_q's QN, the above and locked   NAND3x1
two_error_toggle_q flipped             XOR of its QN and the above                         XOR2x1
two_error_toggle_q next                AND with the core reset in the lane clock           AND5x1
sync_q[0], sync_q[1], two_error_last_q each fed by an inverter on the stage before         INVx2, NAND2x1
pulse                                  XOR of sync_q[1] and two_error_last_q (QN both)     XOR2x1
pulse, inverted                        inverter                                            INVx2
counted pulse                          NOR of the above and counting_q's QN, then AND with NOR2x1, AND2x2
                                       the core reset
lost_write_q next                      OR of its old next state and the counted pulse      OR2x2
lane or core in reset                  NAND of the core reset and the lane reset in core   NAND2x1
late_rows_q next                       AOI21 of its QN, the inverted pulse and the above   AOI21x1
LANE_STATUS[16+N] reply                OAI21 of the shared not-read term, late_rows_q's QN OAI21x1
                                       and the old reply term (lane 2: NOR2 and OR2, since
                                       its reply flop has no inverter in front)
not a read of LANE_STATUS, shared      OR of the address select and the write or high bits OR2x2
the seven registers                    scan flop of any domain                             SDFHx1
a repeater on a long net               buffer, or a wider gate with its inputs joined      BUFx2, AND2x2,
                                                                                           OR2x2
====================================== =================================================== ==============

Each lane uses 7 flops and 22 gates (lane 2 one more), and the four lanes
share one gate, 118 cells of logic. The lane's rx_clk logic goes in the
islands nearest its output register, the late-rows flag and its LANE_STATUS
gates in those nearest the register ring, and the loss gates in those nearest
the release controller. The synchronizer, the step register and the pulse
stand halfway between the lane and the release controller, so that neither
the toggle's wire into the first stage, which the crossing's 0.6 ns bounds,
nor the pulse's path to the loss count, which must fit in a core_clk cycle,
spans the whole block.

An x1 spare gate, and even an x2 one, cannot drive a wire across several
islands within the 320 ps slew limit at SS. Every connection longer than
55 um (Manhattan, island to island) therefore gets a chain of spare buffers
spaced evenly along it, which starts in the source's island where a cell
drives long wires in more than one direction. A net of release 1.2 that a
weak cell drives and the fix reads in several islands is tapped once by a
buffer beside its nearest pin, so the old net gains one short stub. The fix
takes 34 repeaters (17 BUFx2, 11 AND2x2 and 6 OR2x2), 152 spare cells in
all.

Metal-only change
-----------------

The ECO changes metal and vias only. No cell is added, removed, moved or
resized, and no base layer changes. Every spare cell that the fix uses has
its inputs taken off its island's tie net and wired, with its output, to the
nets of the fix, as described under Spare cells. The tie cells stay, and so
do the spares that the fix leaves unused.

A spare flop takes its clock from the nearest leaf net of its own domain's
tree that no clock gate drives and that carries a flop on a scan chain
(rx_clkN for the three lane flops, core_clk for the other four). It is spliced into a scan chain of the same domain
between two neighbouring flops, with its scan enable moved from the tie net
onto scan_en, so chains 0 to 3 take the lane flops and chains 5 to 7 the
core_clk flops. As for every synchronizer, the first stage never ends a
chain. The new nets, and the nets that lose a pin, lose their wires and are
routed again by ECO routing, and the nets that only gain a pin keep theirs.
The estimate of rerouted nets, which sign-off holds as a goal, is the 261
nets whose pins change and room for 16 that the router moves aside, 277.

=============================== ===========================================
Figure                          Release 1.3
=============================== ===========================================
Spare cells used, by island     152 in 20 islands: 17 in each of 35, 36 and 38, 13 in 33, 12 in 34 and 37, 11 in 30, 10 in 27, 7 in 26 and 28, 5 in 20, 22 and 29, 3 in 12, 19 and 21, 2 in 31, 1 in 13, 25 and 39
Spare cells left                688 of 840, 52 of them flops; 20 islands untouched, and every island keeps 4 cells or more
Nets rerouted                   271 by sign-off's count: 261 whose pins change and 10 that the router moves aside, against the estimate of 277
Mask layers changed             M1 to M7 and V1 to V6; V7, M8, V8, M9, V9 and Pad are held
Leaf arrival shifts             +0.6 to +5.4 ps at SS, +0.3 to +3.0 ps at FF, on the 16 leaf nets that gain a spare flop
Setup and hold slack            paths through the fix: setup +21.0 ps at SS (lane 1's pulse into the loss count), hold +21.7 ps at FF (the shift path into lane 0's step register), by the flow's timing
Scan chain lengths              870 on each lane chain, 329 on the ring chain, 4,181, 4,181 and 4,184 on the core_clk chains (release 1.2: 867, 329, 4,177, 4,177, 4,176)
Power on the workload, TT       161.7 mW by sign-off (run S3), as release 1.2's 161.7 mW
=============================== ===========================================

Proof and simulation
--------------------

The equivalence proof holds the routed netlist of release 1.3 against its
RTL, the new registers and the changed LANE_STATUS and LOST_RECORDS paths
included (``make release13-equivalence``, equivalent in 28 s on the layout
of run S2). Sign-off's register-by-register checks of the routed netlist
against the resynthesized RTL (equiv) and against the RTL (rtl) passed on the
same layout, and they had failed the first layout, S1, at the LANE_STATUS
bits of lanes 0 and 1 (see the run record of release 1.3). The gate-level
simulation runs the bench on that netlist, with the align run's two-error
forms and their count and flags. It passed in run S3 on the synthesized and
the routed netlist, every run from three random starts and from all ones. The
bench passes on the 1.3 sources in all 12 runs, and its align run fails on
release 1.1's RTL at each new check. None of these shows the synchronizer's
metastability, which the crossing check and its limit cover.

Release 1.4
===========

Release 1.4 mends three rules of the interface that release 1.3 breaks, and
is laid out again from synthesis on the floorplan of release 1.2. Its RTL is
the sources of release 1.3 with the changes below, its pins, pin orders and
outline are those of the earlier releases, and its registers and their
meaning are those of release 1.3. Its stage scripts are in
``flow/mapusa_htg_release14``, which sources those of release 1.2 but for
placement and the hand-off views, and its build goes to ``build/release14``.

Function
--------

========================= ================================================= =================================================
Unit                      Release 1.3                                       Release 1.4
========================= ================================================= =================================================
``htg_trigger``           a TRIG_CONFIG_T write that takes effect in the    the pin takes a visit's result only in a cycle
                          cycle after a visit's end lets that visit's       without a TRIG_CONFIG_T write, so after any write
                          result, decided on the old configuration, reach   it keeps its value until the end of the first
                          the pin                                           whole visit that starts after the write
``htg_matcher``           a start in beat 0 of the row whose step closes    a start in beat 0 that replaces a tag due at the
                          its tag has rewritten the tag's epoch by the      next step is remembered, and the step of its row
                          time the step comes with beat 1, so the old       counts one more stale tag, so a start in either
                          start's stale close is not counted                beat counts in STALE_S and RESTARTS_S
``htg_lane_receive``      the pin and header registers have no reset, so    a flag, reset by the lane's reset, follows each
                          the blocks sampled at the two edges before the    block from the pins, and only a block sampled
                          lane's reset ends count towards lock              after the reset has ended counts as a good header
========================= ================================================= =================================================

The new registers are ``pin_sampled_q`` in each lane, ``restart_stale_q`` in
each matcher, and two stages of the extra count in each matcher's popcount.
A TRIG_CONFIG_T write now holds the pin in the cycle in which its word and its
write pulse arrive, and clears ``primed_q`` as before, so both the pending
update and the visit under way are set aside. The block's other functions,
and the alignment, loss count and late-rows flag of release 1.3, are
unchanged.

Layout
------

The sources are synthesized afresh and placed on release 1.2's floorplan,
with its regions for the matchers and the lanes and its 840 spare cells. Two
kinds of region are added for global placement, because without them the
placement of the new netlist broke the rule that each memory faces its logic
(see Memory placement): the row buffer drifted 14 um west, behind lane 2's
deskew RAM, and with the row buffer held, the increment loop of another
histogram copy ended behind its RAM's centre line. The row buffer is held in
the channel between the deskew RAMs of lanes 2 and 3, whose pins face it,
from the bottom of lane 3's band downwards. Each increment loop is held in
its half of the channel that its RAM shares with its facing copy, from the
bottom of the RAM upwards. Both are sized at the regions' density of 50%, and
are taken away before repair and legalization like the others. The loops then
stand 13.4 to 14.9 um from their pin edges, but the rest of histograms 0 and
2 spreads north between the deskew RAMs of lanes 0 and 1, and global routing
ends with 215 and, after repair, 212 edges over capacity, against 107 and 75
in release 1.2. Detailed routing ends with no violation. The layouts tried
are in the run record of release 1.4.

The hand-off timing views carry the fall of record_valid with core_rst_n as
a combinational arc, which the earlier releases' views leave out (see the
integration notes, section Capture buffer). The constraints are those of the
earlier releases.

Protocol models
===============

Lane alignment and the release pipeline were model-checked in Murphi before
their RTL was written, each at the smallest size at which its requests
collide. The release model was checked again when the release changed to stop
on row credits alone. A third model, of the marker window while aligned, was
written from the frozen RTL. ``make model`` runs all three outside CI. It
compiles each model's checker at -O2 with -mcx16, and it fails on any error
and on a run longer than five minutes. It also runs the window model with
damaged fills where a marker is due, a case that release 1.0 does not survive
(counterexample 5 below), and that run must end with that counterexample.
``make model-1.1`` runs the window model under the marker rule of release 1.1,
with the same limits, and the variants of it that must fail. Every model was
seen to fail on a bad variant.

======================== ================================================ ========== ============ =======================
Model                    Size                                             States     Time         Result
======================== ================================================ ========== ============ =======================
lane_alignment           2 lanes, 4 data rows per marker period, window   94,044     2 s          no error, alignment
                         of 1 row, 4 rows per lane                                                always reachable
release_pipeline         2 lanes, memory depth 4, 2 stages, row buffer    19,353,166 about 3 min  no error, no stuck
                         of 2 rows, one-beat skid entry, 2 row credits                            state
aligned_window           2 lanes, 2 data rows per marker period, window   457,570    8 s          no error, alignment
                         of 1 block period, margin of 2 rows, 4 rows per                          always reachable
                         lane, skew of 1 block
aligned_window_progress  as aligned_window, with the stall bound of 5     507,422    9 s          no error
                         blocks
aligned_window_repeat    rule of release 1.1, 2 lanes, 4 data rows, a     2,684,868  55 s         no error, both forms
                         window of 2 block periods, margin of 2 rows, 5                           of a repeated marker
                         rows per lane, skew of 1 block, damaged fills                            reached, stall bound
                         where a marker is due, the two-error form                                of 5 blocks held
======================== ================================================ ========== ============ =======================

The times are for four threads. The release model takes most of the five
minutes that ``make model`` allows, and on a loaded machine it took 249 s.
One run of the alignment model at 3 lanes (2,653,478 states, 178 s) also
found no error, but it is not part of ``make model``.

These runs of the window model must fail. The first three are counterexample
5 under the rule of release 1.0, and the last two are the cases that the rule
of release 1.1 does not cover (see Decisions and counterexamples). Each must
end with the assertion given here. A run that fails stops at the first error
that one of the four threads finds, so its state count differs from run to
run. No checker ran longer than 15 s.

======================== =============================================== ========== ==========================================
Run                      Change from the run it is based on              States     Must fail with
======================== =============================================== ========== ==========================================
aligned_window_fill      aligned_window with damaged fills where a       17,304     a lane's second marker within one window
                         marker is due                                              opens a window of its own
aligned_window_norule    aligned_window_repeat under the rule of         34,778     a lane's second marker within one window
                         release 1.0                                                opens a window of its own
aligned_window_stall     aligned_window_norule without the window        1,727,022  rows stop leaving after errors on one
                         claims                                                     lane
aligned_window_nospare   aligned_window_repeat at 3 data rows, a window  449,795    an expired window drops alignment after
                         of 1 block period and 4 rows per lane                      errors on one lane
aligned_window_faults    aligned_window_repeat with any two errors per   2,706,946  a lane's second marker within one window
                         lane between two marker positions                          opens a window of its own
======================== =============================================== ========== ==========================================

``make model-1.3`` runs the window model under the rule of release 1.1 with
the loss count of release 1.3, at the size and with the errors of
aligned_window_repeat, and with the same limits. Each lane holds the two flags
of the RTL and sets them from what it passes and drops. A passed error block (a
kept damaged fill, or a data block or marker with a bad header) sets the period
flag, and a passed marker copies that flag into the closed-period flag and
clears it. A repeated marker that the lane drops while the closed-period flag
is set steps its toggle, which adds one block to the loss count from the first
alignment on and sets the lane's late-rows flag. The model knows which blocks a
lane loses in this way, because each is a data block with a bad header taken as
the marker, and it keeps for each lane whether such a block is still
uncounted. A step with no lost block fails the run, and so does a lost block
that is still uncounted after the lane's next block, which is the real marker.
The late-rows flag is set by every step and cleared only by a reset, so these
checks also show that it is set exactly when the lane has lost a block. The
model therefore does not keep the flag, which would more than double its
states. It also forgets the closed-period flag once the lane keeps a block,
since only a repeat reads it and none can come before the next passed marker.

As in the RTL, a marker with a bad header where none is due is kept as an error
block, because such a block sets the period flag. The runs of release 1.1 drop
it. Within their errors it comes only on a lane that has locked and has not yet
taken a marker, whose blocks are not written, and with the block kept
aligned_window_repeat explores the same 2,684,868 states. In this run the
two-error form comes only after the first alignment, and the lane keeps its
lock and stays out of reset from the bad header taken as the marker to the real
marker. Release 1.3 counts neither case correctly, as the runs below show. The
run found no error, and its covers show the lost block counted while aligned,
as well as the marker ignored after a damaged fill taken as the marker and in
the two-error form.

======================== ================================================ ========== ============ =======================
Model                    Size                                             States     Time         Result
======================== ================================================ ========== ============ =======================
aligned_window_count     aligned_window_repeat with the loss count of     5,815,224  155 s        no error, the lost
                         release 1.3, error blocks on markers where none                          block counted while
                         is due, and the two-error form after the first                           aligned
                         alignment with no loss of lock or reset before
                         the real marker
======================== ================================================ ========== ============ =======================

These runs of release 1.3 must fail, each with the assertion given here. A
toggle that steps on every dropped marker counts the damaged fill of
counterexample 5, although no block was lost. The shortest trace has that fill
before the first alignment, and a run that allows it only while aligned
(252,615 states) fails in the same way. The rule of release 1.1 alone leaves
the two-error form uncounted. The last three are cases that release 1.3 counts
wrongly. A lane that loses lock or is reset between its lost block and the real
marker drops no repeat, so the block is not counted and the late-rows flag
stays clear. A block lost as the marker that forms the first alignment after a
core reset lies before the counters start, yet the toggle steps after the
alignment and the block is counted. The RTL does the same when the pulse
reaches the release controller after it has started counting, which the model
cannot tell, since it has no core cycles. With two errors per lane between
marker positions, a bad header kept as an error block and then a damaged fill
taken as the marker in the same period are counted as a lost block, which is
the known limit of release 1.3. Each run failed with its assertion six times
out of six, and none ran longer than 3 s.

========================== =============================================== ========== ==========================================
Run                        Change from the run it is based on              States     Must fail with
========================== =============================================== ========== ==========================================
aligned_window_toggle      aligned_window_count with a toggle that steps   361,613    the loss count takes a block that no lane
                           on every dropped marker                                    lost
aligned_window_nocount     aligned_window_count under the rule of release  220,054    a block lost in the two-error form is not
                           1.1 alone                                                  counted
aligned_window_lockloss    aligned_window_count with loss of lock and      323,420    a block lost in the two-error form is not
                           lane reset before the real marker                          counted
aligned_window_firstalign  aligned_window_count with the two-error form    271,904    the loss count takes a block lost before
                           before the first alignment                                 the first alignment
aligned_window_errorfill   aligned_window_count with any two errors per    660,518    the loss count takes a block that no lane
                           lane between two marker positions                          lost
========================== =============================================== ========== ==========================================

Lane alignment
--------------

The alignment model sends each lane's blocks (data, fill, marker, bad header,
a marker within 4 bits, a marker with more wrong bits, data whose header
turns into a control header, a fill with a bad header, with or without a
damaged payload), with lock, loss of lock, lane reset, the first alignment,
the marker check, realignment, drop, deskew overflow and skew up to the
window plus one. The controller takes one message at a time (marker seen,
lock lost, lane reset, overflow, skew error), and a message that its state
does not expect is an error. The model checks that a released row holds one
source row in every lane, that rows leave in source order, that the first
row after an alignment follows a marker, that aligned lanes are locked and in
phase, and that alignment returns within three marker periods once errors
stop. Like the RTL, it measures the window in time, in block periods of the
first lane.

It leaves out the count and release pipelines, memory addresses (each deskew
memory is a queue with a count of rows to skip), record counting, the
descrambler's spreading of a bad block, lock timing (one good header locks),
fills as time, and more than one error per lane between two marker positions.
With 4 rows per period two shifts would alias a whole period, which cannot
happen in 16,384. It also has no window while aligned, since it checks each
marker on its own row phase at once. The aligned window model below covers
those rules.

Aligned window
--------------

The aligned window model follows the release controller of the RTL. Each
deskew memory is a queue from the read address to the write address, and the
controller holds, for each lane, its recorded marker and its expected marker
address as counts of queued rows. A window opens at the first marker and lasts
a fixed number of block periods of the leading lane. It records each lane's
marker, and a later marker of a lane replaces the first. Once every lane has a
marker, the check passes if each lies at its expected address, and otherwise
the lanes realign on the recorded markers. A lane that has written the margin
of rows past its expected address with no marker is missing, and the check
then passes at once if every recorded marker is in phase. An expired window
passes in the same way or drops alignment. The release is held at every
recorded marker until its check ends. A lane reset or a loss of lock drops
alignment or abandons an open window, and no marker opens a window while a
lane is out.

The lanes send data, markers, bad headers, markers with more than 4 wrong
bits, data blocks turned into control blocks, and fills with a bad header and
a damaged payload, with at most one error per lane between two marker
positions. A bad header or a damaged fill where a marker is due is taken as
the marker, as in the RTL. The model has both marker rules:

* Release 1.0. A lane passes every block that it takes as a marker to the
  controller.
* Release 1.1. A lane that has kept no block since the last block that it
  took as a marker takes the next marker without passing it on, and its count
  of kept blocks restarts at 0 as before. In the model the lane has kept no
  block when its count is known and 0, as in the RTL.

The model checks ownership, order, the first row after an alignment, locked
lanes while aligned, realignment within three marker periods after errors
stop and stuck states, as the alignment model does. It also checks three
claims of the window rules:

* an expired window drops alignment only after errors on two lanes
* the deskew memory holds the skew and the hold at the markers without a
  stall
* a lane's second marker within one window never opens a window of its own.

The 50-block window is scaled to 1 block period, the 8-row margin to 2 rows,
the 16,383 data rows between markers to 2, the skew to 1 block and the memory
to 4 rows. Each is the smallest that keeps the collisions. A margin of 1 takes
a lane for missing before a marker that a slip moved by one row can arrive,
and the model then fails. A window of 0 is shorter than the skew, 3 rows of
memory overflow during the hold at the markers, and at 2 data rows a window of
2 reaches the next markers. At this size a lane can be missing before the
window expires, a window can expire before a late lane's margin, a failed
check realigns, the release waits at recorded markers and a lane reset falls
into an open window, each shown reachable by a run with an assertion placed
in it. A run at 4 data rows, a window of 2 and 5 rows per lane (1,819,370
states, 42 s) also found no error.

The runs of release 1.1 are larger, at 4 data rows, a window of 2 block
periods and 5 rows per lane. A marker taken one block early, on a damaged
fill or a bad header where the marker is due, opens the window one block
early. The RTL's window always accepts a true skew of 49 blocks, one block
more than the 48 that the lanes may have, and that block absorbs the early
marker. A window of 1 block period at 1 block of skew has no block to spare,
and the early marker on the leading lane then costs alignment
(aligned_window_nospare). With a window of 2, fewer than 4 data rows let a
window take a lane's early marker of the next period when that lane's own
marker came while another lane was out of lock, which 16,384 blocks between
markers rule out.

The runs of release 1.1 also allow the two-error form. A lane keeps a
damaged fill, so that it gains a row, and later in the same marker period a
bad header lands on the data block where its marker has become due and is
taken as the marker. That marker is at the lane's expected address, so the
check passes, and the real marker follows with no block kept between. No
other second error is allowed between two marker positions. The rows that a
lane writes after a slip are marked suspect and left out of the ownership
check, as in the release 1.0 run, so the rows between the damaged fill and
the marker, which hold the lane's blocks one row late, are not compared.
Two covers fail the run unless a repeated marker is ignored while aligned,
once after a damaged fill taken as the marker and once in the two-error form.
Runs with an assertion placed in them showed both forms with the repeated
marker coming inside the open window and after the check had passed.

A stall is not a state that a reachability check can flag, so the runs
aligned_window_progress and aligned_window_repeat count the blocks of the
leading lane in a row in which no row can leave, from the first release on,
and fail when that count passes a bound. A lane writes no row for at most
three blocks in a row (its marker and a dropped block on either side), a hold
at a recorded marker ends at most a window plus one block after the first
marker, and the last lane is at most the skew plus one block behind the
leading one. The bound is therefore the larger of the window plus one block
and 3, plus the skew and one block, which is 5 in both runs. The count stops
at a loss of lock, a lane reset, a deskew overflow and errors on two lanes,
which may all drop alignment, and it restarts whenever a row could leave,
since the model may hold back a release as the capture buffer can. The
liveness properties of Rumur only ask that a good state stays reachable, and
the stall of counterexample 5 ends in a realignment, so they do not see it.
Under the rule of release 1.1 the count never passes 5, and a bound of 4 fails.
Under the rule of release 1.0, with the window claims taken out, the count
passes 5 on counterexample 5 itself (aligned_window_stall).

It leaves out the count and release pipelines, so a lane that goes out is
seen at once, and memory addresses, whose 7-bit counts the queues stand for.
It has no core cycles, lock timing, record counting, credits or output, and
no descrambler, so a damaged marker does not spoil the next block. It drops a
marker with a bad header where none is due, which the RTL keeps as an error
block. Within its errors that block never comes, because a lane is off its
phase at a marker position only after an error in the period before. The
writer decided that a lane out of lock writes nothing and knows no marker
position until its next exact marker, that the expected address moves only
when a check passes, and that a window expires before the block of the
leading lane that would exceed it.

Release pipeline
----------------

The release model takes one core edge a step, with the lanes' writes and
record_ready as inputs. It has the deskew memories with wrapping pointers,
the write counts through two stages to the controller, the release back
through two equal stages, the memory read register, a row buffer of as many
rows as there are credits, the beat select, the one-beat skid entry and the
output register on the live ready, the row credits with the registered
return of a credit, deskew overflow and realignment on the next marker rows.
A row can be released in any cycle, and only the credits stop it, as in the
RTL. The model checks that no row is read before its lane wrote it, that
every lane reads on one edge and the row holds one source row, that no beat
is lost, repeated or reordered at the port, that the row buffer never takes a
row while full, that the credits given out always equal the rows in flight
and waiting, and that no state is stuck.

It has 2 credits where the RTL has 4. Its lanes write at most every other
cycle with at most one row of skew. It leaves out the window and the marker
check (in the alignment model), lane errors, resets, release_enable,
counters and skew over the window. Liveness (a beat always leaves again) did
not finish within five minutes and is not proved.

Decisions and counterexamples
-----------------------------

The models settled these rules, which the data flow above follows:

* The gather window is measured in time, not in blocks written.
* A fill with a bad header is recognized before the due-position marker
  rule.
* A lane's later marker inside one window replaces its first.
* A missed marker keeps the lane's phase, and the check is made on the row
  phase of each lane.
* On a deskew overflow the block is dropped, so a release already in flight
  reads intact data.
* On a loss of alignment the recorded marker addresses are forgotten.
* The release needs row credits, and the credits alone keep the row buffer
  and the skid entry from overflowing.
* From release 1.1, a lane that has kept no block since the last block that
  it took as a marker does not pass the next marker on.

Each counterexample became a bench test, and all of them pass on release 1.0.
The fifth was found in the frozen RTL of release 1.0, so its test checks what
that release does. Release 1.1 fixes it.

==== =============================================== =========================================== ===============================
#    Failing trace                                   Rule that fixes it                          Bench test
==== =============================================== =========================================== ===============================
1    Window counted in blocks written: lane 1 is     Count the window in core cycles from the    align: lane 1 at 52 blocks,
     2 blocks late, lane 0 takes its marker and      first marker.                               lane 0 dropping three blocks
     drops three data blocks, so the window stays                                                after its marker. SKEW_ERRORS
     open until lane 0's next marker.                                                            grows, no alignment forms and
                                                                                                 no row leaves. At 48 blocks
                                                                                                 the lanes align with lane 0's
                                                                                                 writes as LANE_SKEW. The count
                                                                                                 of skew errors is checked, not
                                                                                                 the time of the error.
2    A fill with a bad header just before the        Test for fill first, and let a later        errors: such a fill right
     marker is taken as the marker, and the real     marker replace the first.                   before the due marker on one
     marker follows in the same window.                                                          lane while aligned. Nothing
                                                                                                 lost, no realignment. During
                                                                                                 the first alignment the marker
                                                                                                 count is unknown, so the due
                                                                                                 rule cannot be exercised then.
3    Release without credits: with ready toggling,   Release only while fewer rows than the      backpressure: ready high one
     two beats are released for each beat that       credit are released and not yet taken.      cycle in two, then one in
     leaves, and the skid buffer overflows.                                                      three, for 1,000 cycles each
                                                                                                 at 48 blocks of skew. Nothing
                                                                                                 lost, no overflow. The source
                                                                                                 sends bursts of 16 rows with
                                                                                                 100 ns pauses, because ready
                                                                                                 one cycle in three at full
                                                                                                 rate would overflow the deskew
                                                                                                 memory.
4    Marker address kept over a drop: after an       Forget recorded marker addresses on a       backpressure: an overflow with
     overflow the controller realigns at once on     drop.                                       ready one cycle in three, so
     the old marker and reads a row twice.                                                       releases are in flight, then a
                                                                                                 realignment. No row leaves
                                                                                                 twice.
5    Release 1.0. A fill with a bad header and a     Release 1.0 has none. Release 1.1: a lane   align: such a fill right before
     damaged payload just before the marker of the   that has kept no block since the last       lane 1's marker at 48 blocks,
     last lane is taken as that lane's marker and    block that it took as a marker does not     while aligned, after the same
     ends the check. The real marker one block       pass the next marker on, so the real        fill with the exact payload,
     later opens a window of its own at an address   marker stays in the lane.                   which costs nothing. On release
     that the check has passed. The release waits                                                1.0 the damaged one loses
     at it until the window expires and drops                                                    alignment until new markers (a
     alignment.                                                                                  deskew overflow at this skew),
                                                                                                 and every lost record is
                                                                                                 counted. On release 1.1 the
                                                                                                 alignment must be kept and no
                                                                                                 record lost.
==== =============================================== =========================================== ===============================

In the two-error form of counterexample 5 a lane keeps a damaged fill a few
rows before its marker and so gains a row, and then a bad header on its last
data block lands where the marker is due and is taken as the marker. The
check passes on it. On release 1.0 the real marker one block later opens a
window of its own, and the case fails as counterexample 5 does. On release
1.1 that marker is dropped in the lane, and the lane keeps its phase. Its
rows from the damaged fill to the marker carry its blocks one row late, and
its last data block is lost as the marker. No counter of releases 1.1 and 1.2
shows that loss, and only BAD_HEADERS_N grows by one, for the kept fill.
Release 1.3 counts the lost block as two records in LOST_RECORDS and sets the
lane's late-rows flag in LANE_STATUS. The align run of release 1.1 has the
two-error form and checks those rows one by one.

In counterexample 5 on release 1.0 the lane is safe if its real marker still
arrives before the last lane's marker, because the real marker then replaces
the damaged fill within the open window. Otherwise the release stops at the
real marker. At large skew the lead lane's deskew memory overflows before the
window expires, and at small skew the window expires first. Either way
alignment is found again only at the next markers, 16,384 blocks later, and
the records in between are thrown away and counted in LOST_RECORDS.

The runs of release 1.1 found two cases that its rule does not cover. When
the lane whose marker opens the window takes a damaged fill, or a bad header
in the two-error form, as its marker, the window opens one block early. If
the last lane's marker then misses the window, the check passes without that
lane, and its marker opens a window of its own as in counterexample 5. The
RTL's window absorbs that block at 48 blocks of skew, and at 49 blocks the
outcome can go either way. The second case needs three errors on one lane
within two marker periods. The lane keeps a damaged fill and so runs a row
ahead, it then misses its marker (more than 4 wrong bits), and a damaged fill
lands where its next marker is due, one kept block before the real marker.
That kept block makes the real marker new to the lane, so it opens a window
of its own. The second lies outside the errors that release 1.1 is specified
to survive. Those are one error per lane between two marker positions, or
the two-error form, except that a displaced marker on one lane with a missing
marker on another drops alignment until the next markers, and a set with
every marker missing makes the next markers realign the lanes (Mapusa-HTG
interface, section Alignment).

The align run checks both cases on every release. With lane 0's marker 48
blocks ahead of lane 1's, a damaged fill where lane 0's marker is due, and
then the two-error form on lane 0, keep alignment: no alignment counter
moves, lane 0's first block after its marker is spoiled, and in the
two-error form BAD_HEADERS_0 grows by one and lane 0's rows are one row late
up to its marker, whose last data block is lost. Release 1.0 gives the same,
because a later marker in an open window replaces the first at the same
address. Release 1.3 also counts the lost block, so LOST_RECORDS grows by two
records and LANE_STATUS[16] is set. With three errors on lane 1, the last lane
at 48 blocks (a damaged fill kept 600 positions before its marker, that marker
with five wrong bits, and a damaged fill where the next marker is due), the
first marker's check fails and alignment is kept, lane 1 then runs a row late,
and at the second marker alignment is lost once. LOST_RECORDS then grows by
eight records for each row lost at the port and by two more for lane 1's extra
block, and the lanes realign at the next markers.

The RTL's release stops on its row credits alone, which the release model now
checks with 2 credits against the RTL's 4. The alignment model measures the
window in time, as the RTL does, and the aligned window model checks the
margin for a missing marker, the release held at recorded markers and
realignment on a failed check.

Verification
============

The testbench reaches the block only through its ports. Its workload run
drives all four lanes at full rate with 48 blocks of skew and a different
offset within +/-200 ppm on each lane, and places the allowed stalls at varied
phases of the scan. It prints these figures, shown here with the last run in
Verilator.

======================== ============================================================ ========== ========
Figure                   Meaning                                                      Limit      Measured
======================== ============================================================ ========== ========
records_per_cycle        records taken per core cycle while a backlog drains after a  4.0 or     4.000
                         stall                                                        more
lost_records             records sent less records delivered at the record port       0          0
counted_losses           records dropped by realignment or overflow, from the         printed    0
                         counters
scan_cadence_ns          longest revisit of any histogram at full load, with the      2,500 or   2,042.2
                         allowed stalls                                               less
======================== ============================================================ ========== ========

The bench has twelve runs, each named by its plusarg (``+test=NAME``), and
all twelve pass in Verilator. Sign-off's bench check passes all 20 of its
items.

=============== ==================================================================
Run             What it drives and checks
=============== ==================================================================
workload        full rate, 48 blocks of skew, a different ppm on each lane, the
                allowed stalls, the four figures above
workload_fast   the same with every lane at +200 ppm
resets          core_clk stopped while the lanes send 8, 9 and 70 blocks (the
                overflow flag, the entries read and no count), then each reset
                alone in mid-traffic at its minimum length, and an access in the
                first cycle after each, then core_clk stopped for 36 ns and for
                132 ns while all four lanes send at full rate (every lane loses
                16 and 64 blocks; each lane's rows, the flags, the counters and
                the realignment at the next markers), and before those a 36 ns
                stop while lanes 0 and 2 send and lanes 1 and 3 wait at 48
                blocks of skew (only lanes 0 and 2 overflow and run 16 rows
                ahead; at the next markers the check fails once, the block
                realigns and LOST_RECORDS grows by 64)
reset_random    all resets together from a random start, at every phase of a
                crossing
align           48 blocks of skew at opposite ppm at several clock phases, 52
                blocks, a lane that drops blocks after its marker, and a fill
                with a bad header just before the last lane's marker, exact and
                damaged (model counterexample 5, loss of alignment in release
                1.0). In release 1.1 the damaged fill costs nothing, and the
                two-error form is added: a damaged fill six rows before the
                last lane's marker, then a bad header on its last data block.
                On release 1.3 each two-error form must also add two records
                to LOST_RECORDS and set that lane's late-rows flag in
                LANE_STATUS. On every release, the same false markers one
                block early on the lane that opens the window at 48 blocks,
                and three errors on the last lane within two marker periods
errors          bad headers on data, fill and marker blocks, markers within 4
                bits, a fill with a bad header before a due marker, a marker
                lost while aligned, and due markers with 1 to 5 wrong bits in
                one byte or across bytes, taken or refused with the block that
                a refused one spoils
backpressure    random, bursty and cyclic ready, and deskew overflows
histogram       both mappings, hits on one bin and one word, saturation by
                preset, refused commands, percentile and triggers; on release
                1.4, after a second bring-up, TRIG_CONFIG writes that take
                effect in the cycle after a visit's end (off to on into an
                empty bin, and from one true range to another) with the pins
                checked every cycle, and a range with bin_lo above bin_hi,
                which holds a set pin until it reads 0 two visits on
matcher         orphans, restarts, stalls inside a latency, wrap, stale tags and
                the close on resync; on release 1.4, after a second bring-up,
                a start in each slot and beat of the row whose aging step
                closes its tag
ring            busy and error replies, drops, passing packets during a reply,
                ring and core resets during a request
test_mode       resets reaching the logic directly with test_mode high
lock            block lock header by header against a model of the rule; on
                release 1.4, after a second bring-up, a lane reset raised
                mid-cycle on each lane with a bad header on the 65th, 66th or
                67th block sampled after it
=============== ==================================================================

The bench takes the core period from ``+period_ns``, 0.9411 ns unless given,
and holds for periods from 0.85 to 0.9411 ns. A run outside that range fails.
Every stimulus and measurement that it times in core cycles is derived from
the period and the interface's rules, as the table shows. At 0.9411 ns each
gives the count that the bench used before it was derived (runs K1 and K2).

==================================== ===================================== ==============
Count                                Derived from                          At 0.9411 ns
==================================== ===================================== ==============
allowed stalls of the workload runs  the interface's 8 cycles, one in       8 cycles,
                                     every 2.5 us and more, with phases     spacing 2,666
                                     spread over 376.4 and 658.8 ns         and more
drain window after a stall           half the cycles in which the backlog   64 cycles
                                     of an 8-cycle stall drains, at
                                     T beats a cycle
stall inside a latency, short stall  13.2 ns, past the interface's limit    14 cycles
of the backpressure run              and within the deskew room
overflowing stall                    376.4 ns, far past the deskew room     400 cycles
cyclic ready, one cycle in 2 and 3   941.1 ns each                          1,000 cycles
start of the unknown-output check    188.2 ns after the clocks start        200 cycles
==================================== ===================================== ==============

The align run sets lane 1 to 47 blocks before the damaged fill, which adds a
block, so that the next markers come at 49 blocks of skew, which the window
always accepts. At 48 they came at 50, where the interface lets the outcome go
either way (section Core clock rate).

Of the mutants that sign-off inserts into the RTL, the bench catches 29 of 30
over all modules and 20 of 20 in the control logic (run F13). The one left,
bit 1 of the lane lock's window count inverted, is proved by
``make prove-mutants`` to change no output from reset.

Utilization, clock skew and insertion of each clock, Gray bus skew and delay,
the SLVT share, scan shift through every chain, a four-state check that no
control output is unknown after reset, and flat timing are measured by the
project's own scripts.
