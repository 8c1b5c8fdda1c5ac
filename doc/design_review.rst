=========================
Mapusa-HTG design review
=========================

The plan of Mapusa-HTG was reviewed before any design work, against the
requirements alone, by working concrete cases through it: area and pins
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
by a failing case were kept. The plan was fixed for every finding, with no
requirement eased, and the Mapusa-HTG specification is the fixed plan. A
second review of the plan added six cases, and the protocol models added five
counterexamples of their own.

Bench runs are named by their plusarg (``+test=NAME``). All twelve runs pass
in Verilator, and a status of passes names the runs that show it.

First review
============

==== ======================================= ======== ================================================ ============================== =====================
#    Failing case                            Severity Fix                                              Covered by                     Status
==== ======================================= ======== ================================================ ============================== =====================
R1   record_ready taken into a flop at the   serious  The live record_ready loads the output register  backpressure (random, bursty   passes (backpressure,
     pin: the output learns of a taken beat           and a one-beat skid entry. The release stops on  and cyclic ready, beat-by-beat workload). Sign-off
     one cycle late, so the stream falls to           four row credits, so four rows wait after a      scoreboard), workload          timing of
     2 records a cycle                                stall.                                           (records_per_cycle 4.000),     record_ready passes
                                                                                                       timing of record_ready         (run F12)
R2   rx_rst_n2 alone at pointers 6 and 6:    serious  The elastic buffer is reset as a pair, each      each reset alone in            passes (resets,
     the core sees 10 stale entries and the           reset synchronized into the other domain, and    mid-traffic, all together      reset_random)
     lane runs 6 rows off until the next              empty until both resets end. The lane's reset    from a random start at every
     marker check                                     drops alignment at once.                         phase of a crossing
R3   A bin saturates while the total grows,  serious  The total adds only applied hits, a sticky bit   a bin preset near 2^32 - 1     passes (histogram)
     so q = 128 is unreachable after 8.6 s            marks a lost hit, and a bin preset lets a test   and driven past it
                                                      start near saturation.
R4   A 25-cycle stall overflows a deskew     serious  lost_records is records sent less records        lost_records 0 and             passes (workload,
     memory and 131,072 counted losses                delivered, limit 0. Counted losses are a figure  counted_losses 0 at full       backpressure)
     leave lost_records at 0                          of their own.                                    rate, an overflow counted in
                                                                                                       LOST_RECORDS
R5   Fills read before the descrambler and   serious  Only markers bypass the descrambler. Control     lanes at mixed ppm and all at  passes (workload,
     skipped past it corrupt the next 58              blocks are classified and fills dropped after    +200 ppm, every record         workload_fast)
     bits on a +200 ppm lane                          it.                                              checked
R6   A true 48-block skew is counted as 49   serious  The window accepts 50 block periods, timed in    48 blocks at opposite ppm at   passes (align)
     and drops alignment                              core cycles, and the deskew room is taken from   three clock phases through the
                                                      50.                                              next marker, and 52 blocks
R7   Drain after a 20-cycle stall: a visit   serious  Stalls are limited to 8 cycles in any 2.5 us     scan_cadence_ns 2,042.2 with   passes (workload)
     takes 2.48 us, and 2.53 us at 23                 for the cadence (worst visit 2.31 us). A fixed   the allowed stalls at varied
                                                      scan slot cannot work at 0.94131 beats a cycle.  phases
R8   Timestamps in core cycles count the     minor    The timestamp counts rows taken, one per source  stalls between start and end   passes (matcher)
     block's own stalls into a latency                block period.
R9   The loop budget left out the skew       minor    The forward register and its memory hang from    routed timing of the twelve    passes (sign-off
     between forward register and memory              one clock net, and the budget names the skew.    loops at the slow corner       slack, run F12)
R10  A bad header on a fill keeps it as a    minor    A bad header where a marker is due is taken as   bad headers on data, fill and  passes (errors)
     row, and the lane runs one row ahead             the marker, and a failed check realigns at once  marker blocks, counters
                                                      on markers within the window.                    against the model
R11  An end meets a start that is seconds    minor    An open tag is closed as stale after 2^31 to     timestamp preset near bit 30   passes (matcher)
     old and gives a wrapped latency                  3 x 2^30 rows.                                   changes and near the wrap
==== ======================================= ======== ================================================ ============================== =====================

For R1 and R9, sign-off timing on the routed block of run F12 (extracted
wires, SS, TT and FF, 5% OCV, both modes) passed every item, the twelve loops
and record_ready among them. The loops' figures rest on the RAMs' typical
views and are estimates.

The first review found sound the record format and slot mapping, four records
per cycle at every histogram count, the elastic buffer depth, the deskew room,
the scan cadence without stalls, forwarding on one word, the single-port tag
table, the macro sizes and clock pins, the core area and cell estimate, pin
counts on every edge, the lane, output and Gray bus budgets, and the
per-domain scan chains. It did not cover static IR drop, the core tree's
skew, the ring under resets, or scan capture across clock domains. The second
review covered the ring under resets.

Second review
=============

Every case held for the plan. The specification answered each one before the
RTL was written, so none needed a change to the RTL.

==== ======================================= ======== ================================================ ============================== =====================
#    Failing case                            Severity Design's answer                                  Covered by                     Status
==== ======================================= ======== ================================================ ============================== =====================
1    Tags left open across a realignment     serious  The first beat after any loss or change of       a lane reset with every tag of passes (matcher)
     pair with ends 10,000 rows later and             alignment carries a resync mark, which closes    every slot open,
     give wrong latencies unseen                      every open tag before its records and counts     CLOSED_ON_RESYNC against the
                                                      them in CLOSED_ON_RESYNC.                        model
2    The percentile compares bins read       serious  The total is latched at the start of each        hits split between bin 0 and   passes (histogram)
     early with a growing total, so q = 255           visit, and the percentile is defined as valid    a high bin at full load after
     finds no bin for 260 us after a clear            only for a nonzero total.                        a clear, q = 255, percentile
                                                                                                       and triggers read visit by
                                                                                                       visit during the traffic
3    A second ring request during a held     serious  One request per node. Others get a busy reply,   busy replies, drops, passing   passes (ring)
     bin read, or a packet arriving during            a third is dropped and counted. Replies go in    packets during a reply, bin
     a reply, is lost or overwrites held              only between packets, with a 2-beat buffer for   reads armed and polled
     data                                             passing beats. Bin reads are armed and polled.
4    One bit error in a marker or a fill     serious  At the due position a bad header or a payload    forgiven markers on all four   passes (errors)
     header costs 16,383 rows                         within 4 bits is taken as the marker. Every      lanes, fills with bad headers,
                                                      other control block, and a bad-header block      a marker with 5 wrong bits
                                                      with the fill payload, is dropped as fill.       while aligned
5    A ring reset alone leaves a request in  serious  Both bridge halves reset when either reset is    ring and core resets during a  passes (ring, resets)
     the core, whose late acknowledge                 asserted, and neither takes a request until      request, an access in the
     answers a new read. A core reset alone           both end. A request cut off by a core reset      first ring cycle after each
     hangs the ring                                   gets an error reply.                             reset
6    A scan read meets an increment's write  serious  On a match the scan takes that copy's word from  hits on one bin and one word   passes (histogram,
     on one word and edge, and the macro's            its forward register. The memory models return   back to back with the scan in  workload)
     read data is undefined                           the inverse of the old word there, so a scan     the free cycles, bins read
                                                      that used such a read would show wrong counts.   back against the model
==== ======================================= ======== ================================================ ============================== =====================

Protocol models
===============

Each counterexample of the Murphi models was a failing trace of a rule that
the plan had left open or stated wrongly. The rule that fixes the first four
is in the RTL, and each has a bench test of its own. The fifth was found by
the aligned window model in the frozen RTL and stays open.

==== ======================================= ============================================ ================================ ======================
#    Model finding                           Fix                                          Bench test                       Status
==== ======================================= ============================================ ================================ ======================
M1   Lane alignment, window counted in       The window is timed in core cycles from the  lane 1 at 52 blocks, lane 0      passes (align). The
     blocks written: the first lane drops    first marker, whatever the lanes write.      dropping three blocks after its  count of skew errors
     blocks after its marker and holds the                                                marker: a skew error and no      is checked, not their
     window open until its next marker                                                    alignment. At 48 blocks the      time
                                                                                          lanes align
M2   Lane alignment, a fill with a bad       The fill test comes before the due-position  such a fill right before the due passes (errors).
     header just before a marker is taken as marker rule, and a later marker of a lane in marker while aligned: nothing    Cannot be exercised
     the marker, and the real marker follows one window replaces the first.               lost, no realignment             during the first
     in the same window                                                                                                    alignment
M3   Release pipeline without credits: with  The release stops on row credits alone, 4 in ready high one cycle in two and  passes (backpressure)
     ready toggling, two beats are released  the RTL.                                     one in three, 1,000 cycles each,
     for each beat that leaves, and the skid                                              with the source in bursts of 16
     buffer overflows                                                                     rows
M4   Release pipeline, marker address kept   Recorded marker addresses are forgotten on a an overflow with releases in     passes (backpressure)
     over a drop: the controller realigns at drop.                                        flight, then a realignment: no
     once on the old marker and reads a row                                               row leaves twice
     twice
M5   Aligned window, a fill with a bad       Release 1.0 has none. Release 1.1: a lane    release 1.0: alignment lost (a   fixed in release 1.1
     header and a damaged payload just       that has kept no block since the last block  deskew overflow) until new       (align passes on the
     before the marker of the last lane is   that it took as a marker does not pass the   markers, every lost record       1.1 configuration).
     taken as the marker and ends the        next marker on; checked in the window model  counted. Release 1.1: alignment  Release 1.0 keeps the
     check. The real marker one block        under the 1.1 rule with a bound on blocks    kept, no counter moves, every    fault, and its align
     later opens a window of its own off     without a release                            row exact; the two-error form    run checks the loss
     its expected address, the release                                                    keeps alignment with that lane's
     stops there, and alignment is lost                                                   rows one row late
     for a whole marker period
==== ======================================= ============================================ ================================ ======================

The two-error case of the alignment model (a damaged fill a few rows before a
marker, then a bad header on the last data block before it) fails on release
1.0 as M5 does, and release 1.1's align run checks that it keeps alignment.
The window model under the 1.1 rule found two cases that the rule does not
cover, a false marker one block early on the lane that opens the window when
the window has no block to spare, and three errors on one lane in two marker
periods. The first is absorbed by the RTL's spare block of window at 48
blocks of skew, which the align run now checks on both releases, as a damaged
fill and in the two-error form. The second lies outside the errors that
release 1.1 is specified to survive. The align run checks its outcome on both
releases: alignment is lost once, the lost records are counted, and the lanes
realign at the next markers.

Release 1.2 floorplan
---------------------

A reviewer who had no part in the floorplan of release 1.2 was given the
specification with its section on release 1.2 and asked to break the
derivation: the area by region, the wires of the matchers and histograms, the
clock trees across the new RAM places, the static drop at the moved RAMs and
the spare cells.

==== ======================================= ========== ============================================ ==============================
#    Failing case                            Severity   Fix                                          Covered by
==== ======================================= ========== ============================================ ==============================
L1   The insertion argument counted only x:  medium     Distances counted along x and y; lane 0's    ``make check-clocks`` on the
     the farthest RAM clock pins are the                RAM moved outboard, so both far ends stand   1.2 layout (core_clk 304.2 ps
     deskew RAMs of lanes 0 and 3, 207 and              about 226 um away, against 217 um in 1.0     at SS, limit 350) and the
     240 um from the core_clk pin, not the                                                           sign-off's clocks check
     end clusters, and the tree was lopsided
L2   A spare flop joined to a chain through  medium     Its scan enable moves onto scan_en as well,  specification text; no spare
     its scan input alone loads its data                and it takes a leaf that no clock gate       is used yet
     input while shifting, since its scan               drives
     enable stays tied low
L3   Lanes 0 and 1's deskew RAMs faced away  low        Every deskew RAM outboard of its lane;       floorplan check (RAM pin edge
     from their lanes                                   lane 2's, 73 um from its lane, faces lane    faces its cells), run N13
                                                        3's RAM where the cells of both sit
L4   Lane 2's read data cannot have 700 ps   low        The text gives the slack from the timing     ``make release12-timing``
     to spare: the RAM's clock to data takes            report
     240 ps
L5   The east cluster carries two deskew     low        The estimate says about 1.6%, to be          sign-off's ir check on the
     RAMs, 8.0 mW against 7.2 mW, so it is              measured                                     1.2 layout
     denser than a western cluster of 1.0
L6   Three spare islands landed in gaps of   low        An island moves to the nearest place where   floorplan check (every island's
     0.08 and 0.74 um between keep-outs                 all of it stands clear of every keep-out     full mix, reach 43.7 um)
L7   Two islands hold 34 gates, not 36, and  low        Two gates more in each island (AOI21, OAI21) specification text
     one island cannot repeat release 1.1's             and the text corrected: two islands a lane
     fix of a lane, which needs two AND5
L8   The area table took 1.08 um keep-outs   low        The table states its keep-out              specification text
     on every edge
==== ======================================= ========== ============================================ ==============================

The reviewer found that the matcher regions hold their cells at 44 to 50%,
that no RAM or keep-out overlaps another, and that the bands left beside the
regions hold the row buffer, release controller, trigger and lane 2's front
at about 44%.
