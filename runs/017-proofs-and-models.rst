Mutant proof and the aligned window model
=========================================

Runs: ``make prove-mutants`` and ``make model`` on commit 04bbddd with the
changes of this record, four threads each, and ``signoff run
signoff/mapusa_htg.toml --only bench --out build/signoff_bench`` for the
bench.

Lane lock mutant
----------------

Sign-off's survivor in ``htg_lane_lock.sv:20`` inverts bit 1 of the
multiplexer that gives the window count's next value below the reset
(Yosys's ``$procmux`` with ``Y = locked_q ? window_count_q + 1 : 0``). The
copy that ``formal/lane_lock_window_bit1.sed`` makes from the RTL does the same
at the source: the count is held at 2 while unlocked and steps as
``(count + 1) ^ 2`` while locked. The window still ends on the 64th block,
because that map visits 63 exactly once every 64 steps from 2.

The equivalence checker proves the synthesized copy against the reference of
the RTL from one cycle of reset, with free registers, so the two register
encodings need not be paired. It passed in 0.98 s. The same target also
checks a copy with bit 0 of that value inverted, which halves the window, and
that check must find a difference. It found one at the output locked in
3.69 s. The tools folder keeps the checker's lines of both runs.

The whole target takes about 5 s and runs in ``make own-checks``. A miter of
the two RTL modules under SBY with abc pdr, run once by hand, gave the same
two verdicts (PASS in 4 s, and a counterexample at step 98 for bit 0). The
survivor needs no bench test, since it changes no output from reset. The
draw still counts it as a survivor, because sign-off's own analysis did not
decide it.

Aligned window model
--------------------

``murphi/aligned_window.m`` follows the controller's window while aligned:
recorded markers, the expected address, the margin for a missing marker,
expiry, realignment on a failed check, the hold at recorded markers, and lane
reset or lock loss. The specification's Protocol models section gives its
size and what it leaves out.

======================================  ==========  ======  ==============================
Run                                     States      Time    Result
======================================  ==========  ======  ==============================
aligned_window (make model)             457,570     8 s     no error
damaged fill where a marker is due      49,916      0 s     counterexample 5
two errors per lane and period          25,633      0 s     the same assertion
margin of 1 row                         107,204     0 s     expired window drops alignment
3 rows per lane                         160,169     1 s     overflow without a stall
window of 0                             44,284      0 s     expired window drops alignment
window of 2 at 2 data rows              1,215       0 s     released row mixes source rows
4 data rows, window 2, 5 rows per lane  1,819,370   42 s    no error
3 lanes, 5 rows per lane                > 31 M      300 s   did not finish
======================================  ==========  ======  ==============================

Only the first two rows run in ``make model``. The first must find no error,
and the second must end with the counterexample. The rest were run once from
copies with one or two constants changed. The two-error run sent a damaged
fill, kept as a row, and then a bad header on the last data block before the
marker. State counts at an error vary from run to run with the threads
(25,031 to 84,869 over four runs of the damaged fill case). The 3-lane runs
used the model before its last change, which also passes a check when a
marker arrives with the other lanes already missing. At 4 rows a lane that
model overflowed after errors stopped, which is its own sizing for three
lanes, and at 5 rows it did not finish within five minutes.

The counterexample is a fault of the frozen RTL. The last lane to show its
marker sends a fill with a bad header and a damaged payload just before it.
Where a marker is due, such a block is taken as the marker, because it is not
exactly a fill. It lies at the expected address, so it completes the check,
which closes the window and moves the expected address on. The real marker one
block later then opens a window of its own, and the release waits at it. In
the model the window expires with that marker off its expected address, a
skew error. The lanes align again only at the next markers, 16,384 blocks
later.

The align run now ends with this case on lane 1, the latest lane at 48
blocks. The bench's lane transmitter can now damage the payload of the fill
that it sends before a marker. At one marker an exact fill with a bad header goes before lane 1's
marker and costs nothing, and at the next the same fill with one payload bit
flipped is sent. The run then checks what the RTL does, and passes::

   110768.997 ns damaged fill before lane 1's marker: skew errors and overflows +1, aligned 0
   112440.997 ns damaged fill before the latest marker: 502 rows lost at the port, LOST_RECORDS grew by 4016
   align: 106259 beats taken, 53129 rows, 2577 rows lost, 0 failures
   BENCH PASS

An earlier build of the case read SKEW_ERRORS +0 with alignment lost, so at
48 blocks the drop is a deskew overflow. The release stops at the real marker
while the lead lane, 48 blocks ahead, keeps writing, and it passes the 59 rows
before the 106-cycle window expires. The align run grew from 46 us to 113 us
of simulated time, since the case waits for two marker periods, and its
watchdog from 60 to 150 us. Sign-off's bench check passed with the change::

   PASS  bench        20 of 20 items passed, 107 s

The twelve runs took 21.1 s together in that check on a loaded machine,
against the 40 s that sign-off allows, and the align run 4.5 s of it. The
mutant check repeats the runs, so it will take longer too.

======================  =========  ==========
align run               before     after
======================  =========  ==========
simulated time          46 us      113 us
wall time, sign-off     --         4.5 s
watchdog                60 us      150 us
======================  =========  ==========

What was not done
-----------------

The RTL was not changed, so the finding stays open as M5 of the design
review. The fix that its row suggests (ignore a lane's marker when the lane
has written no block since its last one) was tried once in the model in a
naive form, which at this size let the lanes align a period apart after a
lane reset. It is not checked. Liveness in the aligned window model is
alignment reachable, not that rows keep leaving. The release model took 249 s
of the 300 that ``make model`` allows while the machine was loaded. The
mutant check was not run again after the longer align run.
