=========================
Mapusa-HTG design review
=========================

The plan of Mapusa-HTG was reviewed before any design work, against the
requirements alone, by working concrete cases through it: area and pins
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
by a failing case were kept. The plan was fixed for every finding, with no
requirement eased, and the Mapusa-HTG specification is the fixed plan. A
second review of the plan added six cases.

Bench runs are named by their plusarg (``+test=NAME``). A status of planned
means that the covering test or run is named but has not yet passed on the
design.

First review
============

==== ======================================= ======== ================================================ ============================= ========
#    Failing case                            Severity Fix                                              Covered by                    Status
==== ======================================= ======== ================================================ ============================= ========
R1   record_ready taken into a flop at the   serious  The live record_ready loads the output register  backpressure (random and      planned
     pin: the output learns of a taken beat           and a one-beat skid entry. The release stops on  bursty ready, beat-by-beat
     one cycle late, so the stream falls to           four row credits, so four rows wait after a      scoreboard), workload
     2 records a cycle                                stall.                                           (records_per_cycle),
                                                                                                       placed timing of record_ready
R2   rx_rst_n2 alone at pointers 6 and 6:    serious  The elastic buffer is reset as a pair, each      resets, reset_random          planned
     the core sees 10 stale entries and the           reset synchronized into the other domain, and
     lane runs 6 rows off until the next              empty until both resets end. The lane's reset
     marker check                                     drops alignment at once.
R3   A bin saturates while the total grows,  serious  The total adds only applied hits, a sticky bit   histogram (preset near        planned
     so q = 128 is unreachable after 8.6 s            marks a lost hit, and a bin preset lets a test   2^32 - 1, drive past it)
                                                      start near saturation.
R4   A 25-cycle stall overflows a deskew     serious  lost_records is records sent less records        workload (lost_records 0,     planned
     memory and 131,072 counted losses                delivered, limit 0. Counted losses are a figure  counted_losses printed),
     leave lost_records at 0                          of their own.                                    backpressure (overflow)
R5   Fills read before the descrambler and   serious  Only markers bypass the descrambler. Control     workload, workload_fast       planned
     skipped past it corrupt the next 58              blocks are classified and fills dropped after    (all lanes +200 ppm)
     bits on a +200 ppm lane                          it.
R6   A true 48-block skew is counted as 49   serious  The window accepts 50 block periods, and the     align (48 blocks at opposite  planned
     and drops alignment                              deskew room is taken from 50.                    ppm over clock phases, 52)
R7   Drain after a 20-cycle stall: a visit   serious  Stalls are limited to 8 cycles in any 2.5 us     workload (scan_cadence_ns     planned
     takes 2.48 us, and 2.53 us at 23                 for the cadence (worst visit 2.31 us). A fixed   with stalls at varied phases)
                                                      scan slot cannot work at 0.94131 beats a cycle.
R8   Timestamps in core cycles count the     minor    The timestamp counts rows taken, one per source  matcher (stalls between       planned
     block's own stalls into a latency                block period.                                    start and end)
R9   The loop budget left out the skew       minor    The forward register and its memory share one    routed timing of the twelve   planned
     between forward register and memory              clock leaf, and the budget names the skew.       loops at the slow corner
R10  A bad header on a fill keeps it as a    minor    A bad header where a marker is due is taken as   errors                        planned
     row, and the lane runs one row ahead             the marker, and a failed check realigns at once
                                                      on markers within the window.
R11  An end meets a start that is seconds    minor    An open tag is closed as stale after 2^31 to     matcher (timestamp preset     planned
     old and gives a wrapped latency                  3 x 2^30 rows.                                   near bit 30 changes)
==== ======================================= ======== ================================================ ============================= ========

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

==== ======================================= ======== ================================================ ============================= ========
#    Failing case                            Severity Design's answer                                  Covered by                    Status
==== ======================================= ======== ================================================ ============================= ========
1    Tags left open across a realignment     serious  The first beat after any loss or change of       matcher (overflow stall with  planned
     pair with ends 10,000 rows later and             alignment carries a resync mark, which closes    open tags), backpressure
     give wrong latencies unseen                      every open tag before its records and counts
                                                      them in CLOSED_ON_RESYNC.
2    The percentile compares bins read       serious  The total is latched at the start of each        histogram (two-bin split,     planned
     early with a growing total, so q = 255           visit, and the percentile is defined as valid    q = 255, right after a clear)
     finds no bin for 260 us after a clear            only for a nonzero total.
3    A second ring request during a held     serious  One request per node. Others get a busy reply,   ring                          planned
     bin read, or a packet arriving during            a third is dropped and counted. Replies go in
     a reply, is lost or overwrites held              only between packets, with a 2-beat buffer for
     data                                             passing beats. Bin reads are armed and polled.
4    One bit error in a marker or a fill     serious  At the due position a bad header or a payload    errors                        planned
     header costs 16,383 rows                         within 4 bits is taken as the marker. Every
                                                      other control block, and a bad-header block
                                                      with the fill payload, is dropped as fill.
5    A ring reset alone leaves a request in  serious  Both bridge halves reset when either reset is    resets, reset_random, ring    planned
     the core, whose late acknowledge                 asserted, and neither takes a request until
     answers a new read. A core reset alone           both end. A request cut off by a core reset
     hangs the ring                                   gets an error reply.
6    A scan read meets an increment's write  serious  On a match the scan takes that copy's word from  histogram (same-word hits     planned
     on one word and edge, and the macro's            its forward register. The memory models return   with free cycles between)
     read data is undefined                           the inverse of the old word there.
==== ======================================= ======== ================================================ ============================= ========
