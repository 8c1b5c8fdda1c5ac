The repeated marker: rule, model and bench of release 1.1
=========================================================

Release 1.0 loses alignment for a whole marker period when a fill with a bad
header and a damaged payload arrives just before the last lane's marker
(model counterexample 5). The fill lands where the marker is due, so the lane
takes it as the marker, and that marker completes the check. The real marker
follows with no block between and opens a window of its own at an address
that the check has passed. The release waits at it until the window expires
or the deskew memory overflows.

Rule
----

In release 1.1 a lane that has kept no block since the last block that it
took as a marker does not pass the next marker on. Both markers carry the
same write address, and in a clean stream two markers are 16,384 blocks
apart, so the second one carries nothing. In the RTL the marker count is 0
exactly then, and the change is four lines of ``htg_lane_receive``
(``eco/release-1.1.patch``).

Model
-----

The window model got the rule, the two-error form (a damaged fill kept as an
error block, then a bad header on the data block where the marker has become
due) and a count of blocks of the leading lane with no row able to leave. A
reachability check does not see counterexample 5, since it ends in a
realignment, and the checker's liveness properties only ask that a good state
stays reachable. The count fails above 5 blocks, the bound derived in the
specification, and a bound of 4 fails on the 1.1 rule, so 5 is tight.

========================= ========== ====== =====================================
Run (make model-1.1)      States     Time   Result
========================= ========== ====== =====================================
aligned_window_progress   507,422    9 s    no error
aligned_window_repeat     2,684,868  55 s   no error, both repeated-marker forms
                                            reached
aligned_window_norule     34,778     0 s    fails as it must (counterexample 5)
aligned_window_stall      1,727,022  8 s    fails as it must, on the stall count
                                            alone
aligned_window_nospare    449,795    2 s    fails as it must (no block to spare)
aligned_window_faults     2,706,946  14 s   fails as it must (three errors)
========================= ========== ====== =====================================

The runs use 4 data rows, a window of 2 block periods and 5 rows per lane.
At the 1.0 size a window can take a lane's marker of the next period, which
16,384 blocks between markers rule out. The failing runs stop at the first
error that one of the four threads finds, so their state counts vary.

The last two runs are cases that the rule does not cover. In the first the
lane whose marker opens the window takes a false marker one block early, and
a window with no block to spare over the skew then misses the last lane's
marker. The RTL's window accepts 49 blocks of true skew, one more than the 48
that the lanes may have, which absorbs it. The second needs three errors on
one lane in two marker periods. Neither has a bench case, and both are open.

Bench
-----

The patch changes the align run's counterexample 5 case to expect alignment
kept, no counter moved and every row exact, and adds the two-error form on
the last lane at 48 blocks of skew: a damaged fill six rows before its marker,
then a bad header on its last data block. The bench predicts that lane's
five rows after the error block one row late, its last data block lost and
its first block after the marker spoiled (a block taken as the marker stays
out of the descrambler), and checks them row by row.

On the frozen RTL both cases fail as they must, and nothing earlier in the
run does (``signoff run --only bench`` with the patched bench)::

   ERROR: 110512.997 ns LANE_STATUS after a damaged fill before the latest marker (003) reads 0000000f, expected 0000010f
   ERROR: 110728.997 ns DESKEW_OVERFLOWS after a damaged fill before the latest marker (007) reads 00000001, expected 00000000
   ERROR: 110872.997 ns rows stopped at row 54430 after a damaged fill before the latest marker, row 54430 follows it
   ERROR: 144640.997 ns LANE_STATUS after two errors before the latest marker (003) reads 0000000f, expected 0000010f
   ERROR: 145072.997 ns rows stopped at row 71452 after two errors before the latest marker, row 71451 is lane 1's last
   align: 137476 beats taken, 68738 rows, 2075 rows lost, 13 failures
   BENCH FAIL

On the patched RTL the align run ends ``align: 140004 beats taken, 70002
rows, 2075 rows lost, 0 failures`` and ``BENCH PASS`` (the 2,075 rows are the
run's deliberate losses before these cases). With the one-row-late or the
spoil prediction switched off, the two-error case fails.

core_clk stopped in full traffic
--------------------------------

Release 1.0's bench stopped core_clk only with the stream paused. The resets
run now stops it for 36 ns and for 132 ns while all four lanes send at full
rate. Every elastic buffer overflows, and every lane loses 16 and then 64
blocks. The bench checks each lane's rows through the stop, the overflow
flags, that no counter moves at the stop, the counters at the next markers
and the rows after them against the model.

The first form of the case failed on both releases::

   ERROR: 25856.997 ns REALIGN_COUNT at the markers after a stop of 64 blocks (005) reads 00000006, expected 00000005
   ERROR: 26144.997 ns AM_CHECK_FAILS at the markers after a stop of 64 blocks (009) reads 00000002, expected 00000001

The documents said that a marker is expected one address below the last one
modulo 64, so a loss of 64 blocks would pass the check. The release
controller keeps its write counts in 7 bits and compares all of them, so the
check is made modulo 128, and the lanes realign on the next markers with no
row lost. We kept the RTL, whose check sees the loss and costs nothing, and
corrected the specification and the interface. The case now expects the
realignment, and both releases pass it::

   17737.127 ns core_clk stopped for 36 ns in traffic: lanes moved on by 16 16 16 16 rows
   24145.793 ns core_clk stopped for 132 ns in traffic: lanes moved on by 64 64 64 64 rows
   resets: 20318 beats taken, 10158 rows, 34275 rows lost, 0 failures
   BENCH PASS

Not run or not checked: a stop that costs the lanes different numbers of
blocks (the clock phases do not give one reliably), the natural markers
16,384 blocks after a stop (the bench restarts markers a multiple of 128
positions on), the analysis model after the 64-block realignment (a core
reset follows), and the new "no row after the markers" check on a bad input.
