The bench at other core clock periods, and make signoff in one call (runs K1 to K7)
===================================================================================

A faster grade will run core_clk at 1.125 GHz (0.8889 ns), and its job will
lock the bench that judges 1.0625 GHz. Release 1.3's bench takes the period
from ``+period_ns``, but several of its stimuli and measurements were counted
in core cycles chosen at 0.9411 ns. At 0.8889 ns it failed six of its twelve
runs on release 1.3's sources. These runs trace each fail to the design or to
the bench, fix the bench's causes, show that the bench does the same at
0.9411 ns, and give release 1.3's own range. No RTL changed. The design's
counts and the range are in the specification's section Core clock rate.
K7 is the first run of ``make signoff`` as it now stands, release 1.3 alone
in one call.

K3: the bench at 0.8889 ns before the change
--------------------------------------------

``signoff run --only design,bench`` on release 1.3's sources at commit
8937d68, with ``+period_ns=0.8889`` added to each run::

   FAIL  bench        13 of 20 items passed, 197 s
     fail run/test=workload: ERROR: 5312.997 ns no record left the block
     fail run/test=workload_fast: ERROR: 5312.997 ns no record left the block
     fail run/test=resets: ERROR: 20040.997 ns REALIGN_COUNT at the markers after an unequal core_clk stop (005) reads 00000004, expected 00000005
     fail run/test=align: ERROR: 3552.997 ns no record left the block
     fail run/test=backpressure: ERROR: 5312.997 ns no record left the block
     fail run/test=matcher: ERROR: 4672.997 ns no record left the block
     fail clock/core_clk: period_ns is 0.9411; the runs applied 0.8889 ns

The last line is sign-off's note that the plusarg and the design file's
clock disagree; the runs of K5 set the clock in the design file instead.

Diagnosis
---------

Every fail of K3 comes from the marker window. WINDOW_CYCLES is 106 cycles,
99.76 ns at 0.9411 ns but 94.2 ns (47.1 blocks) at 0.8889 ns, so the runs
whose lanes span 48 blocks of skew never align, and the resets run's two
lagging lanes arrive after the window has expired. The backpressure run's
other lines (no backlog under cyclic ready, no overflow from the 400-cycle
stall) follow from that.

Diagnostic runs on scratch copies of the sources, which no make target
rebuilds, set the window to 112 cycles (B3), printed the time at which each
lane sends a marker (B4 at 0.9411 ns and B5 at 0.8889 ns), tried 113 cycles
(B6, which took the late marker but would accept 51 blocks in some phases),
and ran the changed bench on release 1.3 at 0.925 ns (B10, with the result
that K5 repeats).
Two causes in the bench were left:

============================== ============================================ ====================================
Line at 0.8889 ns, window 112  Cause                                        Fix in the bench
============================== ============================================ ====================================
workload, workload_fast:       the drain window after a stall was 64        half the drain of a stall at the
records_per_cycle 3.938        cycles, about the whole drain of an 8-cycle  interface's limit, 64 cycles at
                               stall at 0.8889 ns (7.1 beats at 0.111 a     0.9411 ns and 32 at 0.8889 ns
                               cycle), so it could end on a cycle with no
                               beat (63 beats in 64 cycles)
align: AM_CHECK_FAILS at the   the damaged fill before lane 1's marker      lane 1 set to 47 blocks before the
markers after a damaged fill   adds a block to the 48 that the bench had    fill, so that the next markers come
reads 5, expected 4            set, so lane 1's next marker came 99.91 ns   at 49 blocks
                               (50 blocks) after lane 0's, where the
                               interface lets the outcome go either way.
                               At 0.9411 ns that is 106.16 cycles and was
                               accepted; at 0.8889 ns it is 112.39 and was
                               seen in the expiry cycle
============================== ============================================ ====================================

Every other count of core cycles in the bench (the 14-cycle and 400-cycle
stalls, the allowed stalls' spread, cyclic ready, the start of the
unknown-output check) is now set in nanoseconds and rounded to cycles, which
gives the old counts at 0.9411 ns. None of them caused a fail. The stall
length of 8 cycles and the cyclic ready of one cycle in 2 and 3 are the
interface's and the release model's, and stay in cycles. The bench now fails
outside 0.85 to 0.9411 ns.

K1 and K2: the bench at 0.9411 ns before and after
--------------------------------------------------

``signoff run --only design,bench`` on releases 1.0, 1.1 and 1.3 at commit
8937d68 (K1) and at dde9170 (K2) passed 20 of 20 bench items each time.
``scripts/compare_bench_logs.py`` compares the run logs line by line, leaving
out only the bench's own line number at ``$finish`` and the host's run time:

========= ================================== ==================================
Release   Run logs (12 each)                 With ``+debug``
========= ================================== ==================================
1.0       11 the same; align differs         11 the same; align differs
1.1       12 the same                        12 the same
1.3       12 the same                        12 the same
========= ================================== ==================================

Release 1.0's align log differs in its damaged-fill case, the one stimulus
that changed at 0.9411 ns. Release 1.0 still takes the damaged fill as lane
1's marker and loses alignment for a marker period (review finding M5), and
with lane 1 one block earlier it loses one row fewer::

   K1: 246128.997 ns damaged fill before the latest marker: 465 rows lost at the port, LOST_RECORDS grew by 3720
   K2: 246128.997 ns damaged fill before the latest marker: 464 rows lost at the port, LOST_RECORDS grew by 3712

Both are counted exactly, and the run passes. On releases 1.1 and 1.3 the
change leaves the log as it was.

The logs show outcomes and figures, not stimuli, so a diagnostic run on
scratch copies of both benches (which no make target rebuilds) also dumped
every signal of the DUT in each of the 36 runs at 0.9411 ns and compared the
value changes by signal name. 33 runs are the same in every change at the
ports and inside the block. The align run differs on every release. In
release 1.3's run the first change that differs is on the lanes' rx_data at
178.9 us, where the damaged-fill case sets the lane delays, and up to that
point the run is the same. The comparison failed as it must on a copy
of K2's release 1.0 logs with one FIGURE line changed (``DIFFER
run.test=workload.log from line 2``), and on folders whose run names differ.

K6: mutants
-----------

``signoff run --only design,bench,mutants`` on releases 1.0 and 1.3, before
(8937d68) and after (dde9170): each time 50 mutants, 49 caught and the same
survivor, bit 1 of the lane lock's window count. Every mutant has the same
verdict before and after. The run that sign-off names as catching a mutant
differs for 8 of 1.0's and 9 of 1.3's mutants, between runs that all fail on
them.

K4 and K5: the bench at other periods
-------------------------------------

K4 is K3 again with the changed bench (commit dde9170). It fails the same six
runs with the same lines, all of them the design's window.

K5 is ``make core-rate-runs`` at commit 02dfa1f: release 1.3's sources at
three periods, and study copies with the window that the specification's
bounds give at three more, each with core_clk set in the design file. The six
runs took 4 min 6 s side by side.

========== ============ =========================== ==========================================
Period     Window       Sources                     Bench
========== ============ =========================== ==========================================
0.8889 ns  106 cycles   release 1.3                 14 of 20 items, the six fails of K3
0.925 ns   106 cycles   release 1.3                 19 of 20, align: AM_CHECK_FAILS after a
                                                    damaged fill before lane 0's marker reads
                                                    4, expected 3
0.935 ns   106 cycles   release 1.3                 20 of 20
0.85 ns    117 cycles   study copy                  20 of 20
0.8889 ns  112 cycles   study copy                  20 of 20
0.92 ns    108 cycles   study copy                  20 of 20
========== ============ =========================== ==========================================

At 0.925 ns, below the 0.9335 ns at which release 1.3's window stops taking
49 blocks, a damaged fill makes lane 0 open the window one block early, and
lane 1's marker then comes 49 blocks and the lanes' phase later, beyond the
98.05 ns of 106 cycles. With the window that the bounds give, the bench
passes at every period run, so at 0.85, 0.8889, 0.92 and 0.9411 ns (K2) it
judged the design alone. Between these periods it was not run.

K7: make signoff as one call
----------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 4198057,
under the memory sampler, signed off release 1.3 as one call. It built
release 1.2's layout from the patched sources, the ECO of 1.3 on it, the
views and the picture in 7 min 33 s, and the whole sign-off then ran with
1.3's own checks and proof beside it (43 GiB were available, so both went
side by side)::

   SIGNOFF PASS mapusa_htg_release13: 30 passed; not applicable: antenna, levels, faults, record
   build/signoff/own-checks-1.3.exit:0
   exit 0 after 7368 s; peak of the command 20.93 GiB at 1923 s; peak of the machine 24.11 GiB at 1284 s

The sign-off took 6,915 s and the own checks 23 min of it. Setup slack is
+31.6 ps and hold +12.6 ps, as in S3, the rows that it recorded equal the
committed ``runs/signoff.csv``, and the picture it drew equals
``doc/layout_release13.png``. The bench, gate-level and mutant checks ran the
changed bench (20 of 20, 24 of 24, 2 of 2). The builds and runs of the port dumps
(K2) ran beside the first hour of the sign-off, so the machine's peak
includes them.

What was not run
----------------

The bench was not run above 0.9411 ns, where it now fails by design, so the
slow end of release 1.3's range (0.9443 ns by the window, about 0.9453 ns by
the scan cadence) rests on the specification's derivation. No waveform shows
the marker seen in the expiry cycle at 0.8889 ns; the counters and the RTL
say so. The simulator has no metastability, so the window's two-cycle
uncertainty, which the bounds allow for, is not exercised.
