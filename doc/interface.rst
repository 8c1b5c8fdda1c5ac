=====================
Mapusa-HTG interface
=====================

Mapusa-HTG receives four 64b/66b lanes, one 66-bit block per lane clock, and
hands their aligned record stream to the capture buffer on a 128-bit
valid/ready link. It builds histograms of the records, drives an 8-bit trigger
vector, and is configured and read through a daisy-chained register ring. This
document gives what can be seen at the block's ports and registers. The
reasons behind it are in the Mapusa-HTG specification.

Ports
=====

All ports are synchronous to the clock named in the table. Input delay is the
time after the clock edge at which the driver's value reaches the pin, and
output delay is the time that the receiver needs before its capturing edge. The
lane inputs are timed against the lane clock at the pin. Every other port is
timed against the mean arrival of its clock inside the block, with a minimum
delay of 0 for hold. Reset ports reach their synchronizers within 0.6 ns.

=================== ===== ===== ========== ============================= ===================
Port                Dir   Bits  Clock      Timing                        Edge
=================== ===== ===== ========== ============================= ===================
rx_clk0..3          in    1                500 MHz, +/-200 ppm           north, at lane N
rx_rst_n0..3        in    1     (async)    asserted at any time          north, at lane N
rx_data0..3         in    66    rx_clkN    input delay 0.1 to 0.9 ns     north, at lane N
core_clk            in    1                1.0625 GHz                    south, middle
core_rst_n          in    1     (async)    asserted at any time          south, middle
record_data         out   128   core_clk   output delay 0.38 ns          south, centre
record_valid        out   1     core_clk   output delay 0.38 ns          south, centre
record_ready        in    1     core_clk   input delay 0.38 ns           south, centre
trigger             out   8     core_clk   output delay 0.47 ns          south, centre
ring_clk            in    1                125 MHz                       west
ring_rst_n          in    1     (async)    asserted at any time          west
ring_in_valid       in    1     ring_clk   input delay 4.0 ns            west
ring_in_data        in    32    ring_clk   input delay 4.0 ns            west
ring_out_valid      out   1     ring_clk   output delay 4.0 ns           east
ring_out_data       out   32    ring_clk   output delay 4.0 ns           east
test_mode           in    1     static     0 in func mode                south
scan_en             in    1     (shift)    0 in func mode                south
scan_in             in    8     (shift)    input delay 3.0 ns            south
scan_out            out   8     (shift)    output delay 3.0 ns           south
=================== ===== ===== ========== ============================= ===================

The six clocks are asynchronous to each other. Lane N's pins are centred at
x = (2N+1)W/8 along the north edge, where W is the block's width, so lane 0
is at the west end. The record, trigger, core clock and test pins sit in the
centre of the south edge. North and south pins are on M5, west and east pins
on M4.

record_data and trigger leave from flops at the pins. record_valid is its
flop ANDed with the core reset as synchronized in the block, so it falls as
soon as core_rst_n does. record_valid never depends on record_ready in the
same cycle.

In scan every clock port runs at 100 MHz, test_mode is 1 and scan_en selects
shift (1) or capture (0). Shift pulses every clock together, and each capture
pulse clocks one domain alone. There are eight chains, each clocked by one
clock only:

========= ==========
Chain     Clock
========= ==========
0 to 3    rx_clk0 to rx_clk3
4         ring_clk
5 to 7    core_clk
========= ==========

scan_in[i] and scan_out[i] belong to chain i. The chains are stitched in the
layout, and scan_out reads 0 in the RTL.

Resets
======

Each reset port is active low and acts on its own clock domain. A reset is
asserted as soon as its port falls, and it is released inside the block on
the second rising edge of the domain's clock after the port rises. We say
that the reset has ended at that edge. A port that rises close to an edge may
take one edge more. Every port must be held low for at least 40 ns while every
clock runs.

================ ========================================================================================
Reset            Outcome at the ports
================ ========================================================================================
rx_rst_nN        Lane N passes no block and its elastic buffer empties. The alignment of all four lanes
                 is dropped at once and the records that this loses are counted. After the reset ends the
                 lane locks again and the block realigns at the next alignment markers.
core_rst_n       record_valid is 0 and record_ready is ignored. Every register takes its reset value and
                 every elastic buffer empties. trigger is 0. Ring requests for this node get an error
                 reply while the core is in reset, and so does a request that the reset cuts off.
ring_rst_n       ring_out_valid is 0 and beats at ring_in are ignored. A request that the node held is
                 abandoned and gets no reply. Core registers keep their values.
================ ========================================================================================

Rows that leave the record port are never stale, repeated or misaligned,
whichever resets are asserted, in any order and in any cycle. After core reset
ends, record_valid stays 0 until the histograms have been cleared (128 core
cycles) and the lanes have aligned. Every lane block sampled after the lane's
reset has ended counts towards block lock. A ring beat sampled at the first
edge after the ring reset ends is taken.

Lane format
===========

rx_dataN[1:0] is the sync header: 2'b01 (rx_dataN[0] = 1) data, 2'b10
control, 2'b00 and 2'b11 bad. The payload is rx_dataN[65:2], and payload bit
0 (rx_dataN[2]) is first in time. Every block except an alignment marker
passes a self-synchronizing descrambler, 1 + x^39 + x^58 over the payload bits
in time order. Descrambled bit i is s[i] ^ s[i-39] ^ s[i-58], where s is the
sequence of scrambled bits of the blocks that pass the descrambler. Fill and bad blocks are part of that
sequence, and alignment markers are not.

A lane classifies each block by the first rule that fits:

==== ========================================= ==================================================
#    Block                                     Handling
==== ========================================= ==================================================
1    exact marker: header 10, payload          taken as a marker, not descrambled
     0x0F3CA5E196D24B87 (sent unscrambled)
2    bad header (00 or 11) and descrambled     dropped as fill
     payload exactly 0x000000000000001E
3    where a marker is due: bad header, or     taken as the marker, not descrambled
     payload within 4 bits of the pattern
4    header 10 (fill or any other control)     dropped as fill
5    other bad header                          kept as an error block (two empty records) and
                                               counted in BAD_HEADERS_N
6    header 01                                 kept as data
==== ========================================= ==================================================

A lane locks after a run of 64 good headers. While locked, it counts bad
headers in windows of 64 blocks that start at lock, and the 16th bad header
in one window drops lock at once. A lane passes a block when it was locked
after the block before. So the block that completes the 64 good headers is not
passed, and the block with the 16th bad header still is. BAD_HEADERS_N counts
only the bad-header blocks that are kept as error blocks while locked.

Each marker is followed by exactly 16,383 blocks other than fill, and then by
the next marker. The lane counts the kept blocks (data and error) since the
last block it took as a marker. The count is unknown after reset or loss of
lock until the next exact marker. A marker is due when the count is known and
has reached 16,383. A fill at that position is dropped, and the marker stays
due. If the next kept block is not taken as the marker, it is kept as data
and counted as the first block of the next period, so the lane keeps its
phase as if the marker had been lost. A marker with a good header and more
than 4 wrong bits is therefore dropped as fill and counts as missing. Since
it then passes the descrambler, it also spoils the lane's next data block
(two records). The pattern is the same on every lane.

Release 1.1 adds one rule. A marker that a lane takes when it has kept no
block since the last block it took as a marker is not passed on to the core.
Such a second marker carries the same write address as the first, and in a
clean stream two markers are 16,384 blocks apart, so it arises only when an
error block was taken as the marker where the marker was due. The lane's count
and descrambler treat it as a marker, as before. Release 1.0 passes every
taken marker on. A fill with a bad header and a damaged payload where the
marker is due is then followed by the real marker, which opens a window of
its own in the core when the first one ended the check, and the block loses
alignment until the next markers.

In the two-error form a lane keeps a fill with a bad header and a damaged
payload as an error block a few rows before its marker, and so runs one row
late. Where its marker has then become due, its last data block arrives with a
bad header and is taken as the marker, which passes the check. The real marker
follows with no kept block between, and from release 1.1 it is dropped as
above. The lane keeps its phase, but its rows from the error block up to the
marker leave one row late, and its last data block is lost. Releases 1.1 and
1.2 count nothing for this beyond the error block in BAD_HEADERS_N.

Release 1.3 counts the lost block. When a lane drops a repeated marker, and
the marker before it closed a marker period in which the lane passed an error
block, the lane has lost a data block. That block counts as two records in
LOST_RECORDS, a few core cycles after the repeated marker, from the first
alignment after a core reset on (see Loss counting). It also sets the lane's
late-rows flag, LANE_STATUS[16+N], which stays set until a reset of the lane
or the core. The flag tells that lane N lost a block in the two-error form
since its last reset, so its rows from the error block up to that marker left
one row late. The late rows themselves are not counted. A damaged fill taken
as the marker with no error block in its period (a single error) counts
nothing, and neither does a marker taken while the lane is unlocked or in the
lane cycle in which a lane reset starts.

The count has a known limit. A period in which a data block with a bad header
is kept as an error block, and which then ends with a damaged fill taken as
the marker, is counted as a lost block and sets the flag, although no data
block was lost and no row is late. That is two errors in one period that do
not form the two-error form, which lies outside the errors that the block is
specified to survive. The block survives one error per lane between two marker
positions, or the two-error form, with two exceptions (see Alignment). A
displaced marker on one lane (after a kept damaged fill, for example) with a
missing marker on another drops alignment until the next markers, and a set
with every marker missing makes the next markers realign the lanes.

The source stripes one record stream over the four lanes at a common row
rate. Row r holds 8 records, and lane L carries records 2L (payload[31:0]) and
2L+1 (payload[63:32]). A lane whose clock runs faster than the row rate sends
fill blocks. An empty record is an all-zero word.

Alignment
---------

The first marker that the core sees opens a window, and the lowest-numbered
lane among those whose marker opened it is the reference. The window is
measured in time, whatever the lanes write. Counting the core cycle in which
the core sees the reference marker as cycle 0, a lane's marker is accepted
when the core sees it in cycles 0 to 106, that is within 50 block periods of
2 ns. The window completes when all four lanes are recorded, and otherwise it
expires in cycle 107. The crossing into core_clk moves each marker by up to
two core cycles, so a true skew of up to 49 blocks is always accepted, one of
51 or more is always refused, and one of 50 can go either way.

Besides the time, the window counts the blocks that the reference lane writes
after its marker. LANE_SKEW holds that count as each lane's marker was
recorded, and 0 for the lanes whose marker opened the window. A later marker
of a lane that the window has already recorded replaces the first, with the
count at the later marker, so a replaced reference lane does not read 0.
While the block is not aligned, the blocks between the two markers count as
lost.

A marker that arrives with no window open opens a new one, also in the cycle
in which a window expires, except in the expiry cycle of an aligned window
that keeps the phase, where it is not recorded. So one set of markers with a
lane 52 blocks late counts two skew errors: the late lane's marker comes after
the first window has expired, opens a window of its own, and that window
expires too. Nothing aligns before the histograms have been cleared after a
core reset. Markers that the core sees before then open no window and count
nothing. After a loss of alignment only markers that arrive later count.

Once aligned, the block releases one row a cycle at most, and never passes a
marker until that marker's window is resolved. Each later window is a check.
Every lane's marker is expected one address below its previous marker,
since a marker takes no row. The address is compared as a 7-bit count of the
blocks written, modulo 128, although the memory has 64 rows. After a core_clk
stop in which every lane lost 64 blocks, the next markers are therefore off
their expected addresses and the lanes realign on them, and a loss of a
multiple of 128 blocks is not seen. The expected address moves on at
every check that passes or keeps the phase. A lane whose marker is missing
is taken as missing once it has written 8 blocks past its expected address
with no marker recorded.

=============================================== ============================================
Window                                          Outcome
=============================================== ============================================
Not aligned, all four lanes recorded            Aligned on these markers.
Not aligned, expires                            SKEW_ERRORS counts one. The recorded markers
                                                are forgotten.
Aligned, every marker at its expected address   Check passes, nothing changes.
Aligned, every lane recorded or missing, every  Alignment kept, the missing lanes keep their
recorded marker at its expected address, at     phase. AM_CHECK_FAILS counts one, nothing
least one missing, or expires with every        is lost.
recorded marker at its expected address
Aligned, all four recorded, some off the        Realign at once on these markers.
expected address                                AM_CHECK_FAILS and REALIGN_COUNT count one
                                                each.
Aligned, expires with a recorded marker off     Alignment dropped. AM_CHECK_FAILS and
its expected address                            SKEW_ERRORS count one each (a deskew
                                                overflow instead, where a lane reaches 59
                                                held blocks before the expiry). The block
                                                aligns again at the next markers.
Aligned, no marker of a set arrives             No window opens and nothing counts. The
                                                expected addresses stay, so the next
                                                markers realign the lanes at once
                                                (AM_CHECK_FAILS and REALIGN_COUNT count
                                                one each, and the skipped blocks are
                                                counted).
A lane in reset or unlocked                     Alignment dropped at once. No error counter.
Deskew overflow                                 Alignment dropped. DESKEW_OVERFLOWS counts
                                                one.
=============================================== ============================================

Only one cause counts in a cycle, in the order lane reset or lock, overflow,
expiry, check. REALIGN_COUNT also counts every alignment after the first one
since core reset.

Loss counting
-------------

From the first alignment after a core reset on, every block that is thrown
away counts as two records in LOST_RECORDS, a few cycles later:

* when alignment is dropped, every lane's blocks written but not released,
  and any block written in that cycle
* when a failed check realigns, the blocks that each lane skips
* when a window closes without aligning, the blocks that each recorded lane
  has written since its marker
* while not aligned, every block that a lane writes with no marker of its own
  recorded in an open window, and the blocks between a replaced marker and
  the marker that replaces it
* from release 1.3, the data block that a lane loses in the two-error form
  (see Lane format), a few core cycles after the lane drops the repeated
  marker, whether the lanes are aligned or not.

Releases 1.1 and 1.2 do not count the block lost in the two-error form. In
release 1.3 a block lost in that form while the lanes are not aligned can
reach the count in the same core cycle as a block of the same lane that is
counted as written with no marker of its own. The two then count as one, and
LOST_RECORDS reads two records low.

Blocks written before the first alignment, and blocks that a lane in reset
never wrote, are not counted. Nor are blocks that an elastic buffer overwrote
while core_clk was stopped, which only set the lane's overflow flag in
LANE_STATUS (Mapusa-HTG specification, When core_clk stops). LOST_RECORDS reads all ones once 2^31 blocks
have been counted.

In release 1.3 a lane's late-rows flag (LANE_STATUS[19:16]) is set for every
block that the lane loses in the two-error form, also before the first
alignment after a core reset, when LOST_RECORDS does not count it. CONTROL[0]
does not clear the flag.

Record stream
=============

A row is sent as two beats. Beat 0 carries lanes 0 and 1 (records 0 to 3) and
beat 1 carries lanes 2 and 3 (records 4 to 7). Slot s of a beat is
record_data[32s+31:32s], so slot s carries records s and s+4 of each row.
Rows always leave whole, so the beats taken since core reset alternate
between beat 0 and beat 1.

======== ======= ===========================================
Bits     Field   Meaning
======== ======= ===========================================
[31:30]  kind    0 empty, 1 sample, 2 start, 3 end
[29:24]  metric  metric ID
[23:0]   value   sample value
[7:0]    tag     transaction tag of a start or end, and
                 bits [23:8] of a start or end are ignored
======== ======= ===========================================

A beat is taken in each cycle in which record_valid and record_ready are both
1, and the block may offer the next beat in the following cycle. Once
record_valid is 1, it and record_data hold until the beat is taken. Only a
core reset takes a beat back. record_valid falls as soon as core_rst_n does,
so no beat is taken at the first core_clk edge of a core reset, the edge at
which the histograms reset. record_data carries a beat only while
record_valid is 1, and may change while record_valid is 0. The histograms
count exactly the beats that are taken, and the record stream is otherwise
passed unchanged.

The capture buffer may hold record_ready low. Every loss-free and scan-cadence
figure in the specification holds when record_ready is low for at most 8
cycles in any 2.5 us window. Longer stalls, up to the deskew room given in
the specification, lose nothing but may delay a scan visit beyond 2.5 us. A
stall that overflows a deskew memory drops alignment, counts the lost records
and increments DESKEW_OVERFLOWS. The beats already offered still leave, and
record_valid then stays 0 until the lanes realign.

Matching and histograms
=======================

The timestamp is a 32-bit count of rows taken at the port. It increments once
the second beat of a row has been taken, and every record of a row carries the
count from before that increment. The matcher of slot s sees the slot's
records in the order they were taken and keeps one entry for each of the 256
tags.

* A start on a closed tag opens it and stores the timestamp.
* A start on an open tag stores the new timestamp and counts in RESTARTS_S.
* An end on an open tag closes it and gives the latency, the end's timestamp
  less the start's, modulo 2^32. A start and end in one row give 0.
* An end on a closed tag counts in ORPHANS_S and gives no value.
* Each open tag ages by one whenever timestamp bit 30 changes, by counting or
  by a preset. An open tag whose age reaches 3 is closed and counts in
  STALE_S. A tag is therefore closed between 2^31 and 3 x 2^30 rows after its
  start, before the count can wrap.
* The first beat of the first row after every alignment (the first after a
  core reset, each one after a loss, and each realignment on a failed check)
  closes every open tag of the four matchers before its own records are
  seen. The closed tags count in CLOSED_ON_RESYNC_S.

Slots keep separate tables, so a start in slot 0 and an end in slot 1 with one
tag never pair.

A histogram takes a record when it is enabled and the record's metric ID
equals HIST_CONFIG.metric. A sample gives its value (bits [23:0], zero
extended) and an end that closed an open tag gives its latency. The latency
takes the end record's metric ID. Starts, empty records and orphans give
nothing. The value maps to one of 256 bins.

* Linear: bin = (value - offset) >> shift, with bin 0 for a value below the
  offset and bin 255 for any result above 255. Values are unsigned.
* Log-linear: x = value >> shift. For x below 8 the bin is x. Otherwise, with
  p the position of the leading one of x (3 to 31), the bin is
  8(p - 2) + x[p-1:p-3]. Bins 240 to 255 stay empty, and the offset is not used.

Slot s increments its own copy of the histogram. A bin's count is the sum of
its four copies (34 bits). A copy's bin saturates at 2^32 - 1. A hit on a
saturated bin is not applied, and it sets the sticky HIST_STATUS.saturated
bit. The total (48 bits) adds only the hits that were applied, so it equals
the sum of all bins of all copies whenever no hit is in flight.

Scan and triggers
=================

Each histogram's scan reads bins 0 to 255 in order, two bins a step, in cycles
in which none of the histogram's copies has a hit. A pass from bin 0 to bin 255
is a visit. The scan runs continuously, whether the histogram is enabled or
not, except during a clear, and it starts a new visit when the clear ends. At
the start of each visit it latches the total T. The percentile bin is the first bin b
whose cumulative count c(b) over the visit satisfies 256 c(b) >= q T, with q
from HIST_QUANTILE. Because bins read later in the visit can only have grown,
such a bin always exists. The percentile is valid when T is not zero, and
with T zero the bin field reads 0. HIST_STATUS is updated only at the end of
a visit, and a q written during a visit is used from the next one. A clear
abandons the visit in progress, which then updates no status or trigger and
is not counted in HIST_VISITS. With no traffic a visit takes 140 core
cycles, and a preset during it adds one.

At full load, with the stalls allowed above, the starts of two successive
visits are at most 2.5 us apart. HIST_MAX_REVISIT holds the longest
interval, in core cycles, between the starts of two successive visits. The
first visit after a core reset or a clear starts no interval.

Trigger T is set by TRIG_CONFIG_T and TRIG_THRESHOLD_T.

========== ===========================================================================
Condition  Trigger bit after each visit of the selected histogram
========== ===========================================================================
0          0
1          1 when the percentile is valid and the percentile bin is at least bin_lo
2          1 when the sum of the four-copy counts of bins bin_lo to bin_hi, as read in
           the visit, is greater than TRIG_THRESHOLD_T (zero extended)
3          0
========== ===========================================================================

A trigger with a histogram index of HISTOGRAMS or more is always 0, and
condition 2 with bin_lo above bin_hi gives 0 after every visit. A trigger that
is off or selects an absent histogram reads 0 from the cycle after its
TRIG_CONFIG_T write takes effect. After any other write of TRIG_CONFIG_T, one
with bin_lo above bin_hi included, the bit keeps its value until the end of
the first whole visit of the selected histogram that starts after the write.
A TRIG_THRESHOLD_T write is used at the next end of a visit. Condition 1
ignores bin_hi. The trigger pin changes on the second core_clk
edge after the visit's HIST_STATUS update, and TRIGGER_STATE reads the pins.

Register ring
=============

The ring carries 32-bit beats with a valid bit. A beat with ring_in_valid low
is idle. The beats of one packet are sent back to back. The node takes the
next valid beat after a write request or reply header as its second beat,
even after idle cycles.

========= ======================================
Bits      Header field
========= ======================================
[31:28]   opcode
[27:24]   hop count
[23:16]   sequence number, echoed in the reply
[15:12]   0
[11:0]    register word address
========= ======================================

======== ============== ====== ======================================================
Opcode   Packet         Beats  Second beat
======== ============== ====== ======================================================
1        read request   1
2        write request  2      data to write
8        read reply     2      register value
9        write reply    2      0
10       busy reply     2      0
11       error reply    2      0
other    unknown        1
======== ============== ====== ======================================================

A reply carries hop count 0 and the request's sequence number and address.
The node passes on every reply. It takes a request whose hop count is 0, and
it passes on any other request with the hop count reduced by one and the data
beat unchanged. The first node after the host is therefore reached with hop
count 0. An unknown opcode passes on unchanged as one beat, except with hop
count 0, when the node takes it and sends an error reply.

The node answers a request it takes with exactly one reply, unless a ring
reset abandons the request or the node drops it (see below). A read reply
carries the value of the register when the core read it. Reads of a
write-only register return 0. The error reply is sent for an unknown address,
a write to a read-only register, a refused command, an unknown opcode, and a
request that meets a core reset before the core has answered it. Passing
beats are delayed by two ring_clk cycles (a register stage at the west input
and one at the east output), and more while the node inserts a reply.

Registers
=========

Registers are 32 bits wide and addressed by word. RO is read only, RW read and
write, WO write only (reads 0) and W1P write 1 for a one-cycle pulse (reads
0). Every register but RING_DROPS takes its reset value on core_rst_n, and the
counters are 32 bits, saturating. The counters marked clearable are also zeroed by
CONTROL[0]. Fields not listed read 0. A write takes effect one core cycle
after the bridge's core stage performs it.

============ ======================= ====== ========================================================
Address      Register                Access Fields and meaning
============ ======================= ====== ========================================================
0x000        ID                      RO     0x48544701
0x001        PARAMS                  RO     [3:0] HISTOGRAMS, [7:4] 4 lanes, [11:8] 4 slots
0x002        CONTROL                 W1P    [0] clear the front and matcher counters
0x003        LANE_STATUS             RO     [3:0] lane locked, [7:4] lane in reset, [8] aligned,
                                            [15:12] elastic overflow, sticky until a reset of
                                            the lane or the core, [19:16] late rows (bit 16+N for
                                            lane N), from release 1.3, sticky until a reset of
                                            the lane or the core
0x004        LANE_SKEW               RO     lane N at [8N+5:8N], blocks that the reference lane
                                            wrote between its marker and lane N's at the last
                                            alignment
0x005        REALIGN_COUNT           RO     alignments after the first, clearable
0x006        LOST_RECORDS            RO     records dropped by realignment or deskew overflow,
                                            and from release 1.3 the blocks lost in the two-error
                                            form, clearable
0x007        DESKEW_OVERFLOWS        RO     clearable
0x008        SKEW_ERRORS             RO     clearable
0x009        AM_CHECK_FAILS          RO     clearable
0x00A        RING_DROPS              RO     requests dropped by the node, cleared by ring_rst_n only
0x00C+N      BAD_HEADERS_N           RO     lane N, clearable
0x010        TIMESTAMP               RW     row timestamp, a write presets it, reset 0
0x014+S      ORPHANS_S               RO     slot S, clearable
0x018+S      RESTARTS_S              RO     slot S, clearable
0x01C+S      STALE_S                 RO     slot S, clearable
0x020+S      CLOSED_ON_RESYNC_S      RO     slot S, clearable
0x040+2T     TRIG_CONFIG_T           RW     [23:16] bin_hi, [15:8] bin_lo, [3:2] histogram,
                                            [1:0] condition, reset 0
0x041+2T     TRIG_THRESHOLD_T        RW     reset 0
0x05F        TRIGGER_STATE           RO     [7:0] trigger vector
============ ======================= ====== ========================================================

Histogram H (0 to HISTOGRAMS - 1) has its registers at 0x100 + 0x20H plus the
offset below. The registers of an absent histogram, and every address not
listed, get an error reply.

======= ======================= ====== ============================================================
Offset  Register                Access Fields and meaning
======= ======================= ====== ============================================================
0x00    HIST_CONFIG             RW     [0] enable, [1] log-linear, [7:2] metric ID, [12:8] shift,
                                       reset 0
0x01    HIST_OFFSET             RW     linear offset, reset 0
0x02    HIST_QUANTILE           RW     [7:0] q, reset 0
0x03    HIST_STATUS             RO     [0] saturated (sticky), [1] clearing, [2] percentile valid,
                                       [15:8] percentile bin
0x04    HIST_TOTAL_LO           RO     total [31:0], a read latches total [47:32]
0x05    HIST_TOTAL_HI           RO     [15:0] total [47:32] as latched by the last TOTAL_LO read
0x06    HIST_MAX_REVISIT        RW     longest revisit in core cycles, saturating, a write
                                       clears it
0x07    HIST_COMMAND            WO     [0] clear, [1] preset
0x08    HIST_PRESET_SELECT      RW     [7:0] bin, [9:8] copy, reset 0
0x09    HIST_PRESET_VALUE       RW     reset 0
0x0A    HIST_BIN_SELECT         RW     [7:0] bin, a write arms a capture, reset 0
0x0B    HIST_BIN_STATUS         RO     [0] captured, [15:8] bin
0x0C    HIST_BIN_DATA_LO        RO     captured four-copy count [31:0], kept until the next capture
0x0D    HIST_BIN_DATA_HI        RO     [1:0] captured four-copy count [33:32]
0x0E    HIST_VISITS             RO     completed visits, saturating, cleared by core reset only
======= ======================= ====== ============================================================

A clear zeroes the four copies, the total and the saturated bit, and takes 128
core cycles, during which HIST_STATUS.clearing is 1. A preset writes
HIST_PRESET_VALUE into the selected bin of the selected copy and adds the
value to the total. It is meant for a cleared histogram, since the old count
of that bin is not taken off the total. Both commands are refused with an
error reply while the histogram is enabled, and so is a write with both bits
set and a preset while the histogram is clearing. A clear while clearing
starts the clear again. A command write of 0 does nothing, and gets an error
reply while the histogram is enabled.

A bin is read in three steps. The host writes the bin number to
HIST_BIN_SELECT, which clears HIST_BIN_STATUS.captured and gets its write
reply at once. The next scan pass over that bin copies the bin's four-copy
count to HIST_BIN_DATA and sets captured, within one visit. The host then
polls HIST_BIN_STATUS and reads the data. The node is free for other requests
all the while.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address,
word or resource, or states that their order is free.

Histograms and scan
-------------------

================================================== ==============================================================
Case                                               Outcome
================================================== ==============================================================
Hits on one bin in successive beats, same slot     Each hit is applied once, as if in beat order. The copy's
                                                   forward register serves the second hit.
Hits on the two bins of one word in successive     Both applied, as above.
beats, same slot
Hits on one bin in one beat from several slots     Each slot increments its own copy. All are applied.
Hit on a bin at 2^32 - 1                           Not applied, saturated bit set, total unchanged.
Scan read of a word in the cycle that its copy     The scan takes that copy's word from the forward register,
writes it back                                     so it sees the count with this write. It never sees a
                                                   partly written word.
Scan read against a hit still in the loop          The scan sees the copy's count without that hit. The hit
                                                   shows in the next visit. The total latched at a visit
                                                   start holds only hits already written.
Bin select written against the scan pass over      Order free. The capture may come from a scan read made a
that bin                                           few core cycles before the write took effect, or from the
                                                   next pass. It is taken within one visit and a few
                                                   cycles.
Bin select written while a capture is armed        The new bin replaces the old, and only the new one is
                                                   captured.
Clear or preset while enabled, or preset while     Error reply, nothing changes.
clearing
HIST_CONFIG written while records flow             Order free for the beats taken within a few cycles of the
                                                   write. Records already past the histogram's input are
                                                   still counted after a disable. Total and bins stay equal.
                                                   Mapping fields are changed while disabled for clean
                                                   results.
Enable written during a clear                      Taken. Hits are counted only after the clear ends.
Write to HIST_MAX_REVISIT as a visit starts        The write wins, and the register reads 0.
Counter event in the cycle of a CONTROL clear      Order free. The counter reads 0 or 1 afterwards.
================================================== ==============================================================

Matchers
--------

================================================== ==============================================================
Case                                               Outcome
================================================== ==============================================================
Start then end of one tag in one row (beats 0      Latency 0.
and 1 of one slot)
Start and end in successive beats or rows          Paired exactly as in record order. No hazard is visible.
End then start of one tag in one row               The end sees the tag as it was (orphan if closed), and
                                                   then the start opens it.
Two starts, no end between                         The second restarts the tag and counts in RESTARTS_S.
Two ends, one start before them                    The first gives the latency, the second is an orphan.
One tag in two slots                               Independent. The tables are per slot.
Aging step and a record of the same tag            The aging step falls between rows. Records of the row in
                                                   which bit 30 changes see the tag before the step, and a
                                                   start in that row is aged by it.
End in the row whose step would close its tag      The end pairs normally. The tag is not stale.
Start in the row whose step closes its tag         The tag counts in STALE_S and in RESTARTS_S, and stays
                                                   open with the new start.
Resync close and the first beat after it           All tags are closed first, then that beat's records are
                                                   matched.
TIMESTAMP written while rows are taken             The written value replaces the count, and a row that
                                                   completes in the same cycle is not counted. Which rows
                                                   near the write carry the old count is free. Tests preset
                                                   the timestamp with no traffic or compare only tags whose
                                                   start and end are both later.
================================================== ==============================================================

Ring
----

================================================== ==============================================================
Case                                               Outcome
================================================== ==============================================================
Request while the node holds one                   The node holds a request from the cycle it takes it until
                                                   its reply has left. A second request gets a busy reply,
                                                   which may leave before the reply to the first.
Request while one is held and a busy reply waits   Dropped with no reply, and RING_DROPS increments. The
                                                   data beat of a write that gets a busy reply or is dropped
                                                   is consumed.
Real reply and busy reply ready together           The real reply goes first.
Passing beats during a reply                       A reply is inserted only between packets and only when no
                                                   passing beat waits in the node. Beats that arrive during
                                                   the reply wait in the node. Passing packets are never
                                                   lost, split or reordered. A reply waits for idle cycles in
                                                   the ring to empty the node's buffer.
Request while the core is in reset                 Error reply.
Core reset during a held request                   Error reply, unless the core has already answered the
                                                   request, which then gets its real reply. A write with an
                                                   error reply may or may not have taken effect.
Ring reset during a held request                   No reply. The core half of the bridge is reset too, so no
                                                   late answer can be taken for a later request. A write may
                                                   or may not have taken effect, and the host reads it back.
Both resets during a held request                  No reply. Registers take their reset values.
Ring reset with packets in flight                  Beats inside the node are lost and a packet can be cut.
                                                   The host sends again after the reset ends.
================================================== ==============================================================

Resets against transfers
------------------------

================================================== ==============================================================
Case                                               Outcome
================================================== ==============================================================
rx_rst_nN alone in any cycle of a pointer          The elastic buffer pair is held empty until both its resets
transfer                                           have ended. No block from before the reset leaves, and
                                                   alignment is dropped at once (counted).
core_rst_n alone in any cycle of a pointer         As above for every lane. record_valid goes to 0. After the
transfer                                           reset the lanes keep their lock and the block realigns.
core_rst_n during a beat on the record port        The beat is withdrawn. The capture buffer sees valid 0.
core_rst_n during a ring request                   As in the ring table.
ring_rst_n alone                                   The record stream, histograms and triggers run on.
All resets together                                Every domain is reset. Each elastic buffer and the ring
                                                   bridge start once both of their resets have ended, in
                                                   whichever order the ports rise.
Lane block in the first cycle after the lane's     Counts towards block lock.
reset ends
Ring beat in the first cycle after the ring reset  Taken.
ends
Ring request just after core_rst_n rises           Error reply until the core reset has ended as seen in
                                                   ring_clk, at the second ring_clk edge after the port
                                                   rises. Served from then on.
record_ready in the first cycle after core reset   No effect. record_valid stays 0 until the histograms are
ends                                               cleared and the lanes aligned.
================================================== ==============================================================
