Tests for the elastic overflow and damaged markers
==================================================

Runs: the bench on the RTL and on two mutated copies of one RTL file each,
built with ``verilator --binary --timing`` from the files of design.json, then
``signoff run signoff/mapusa_htg.toml -j 4 --only design,bench,mutants,coverage
--out build/so_bench``.

The whole sign-off from a clean checkout left three survivors of 30 in the
draw over all modules. Two of them had no test that could reach them:

* ``htg_sync.sv:10``, ``u_front.g_lane[0].u_elastic.g_read_sync[0]`` output
  stuck at 0. Lane 0's rx side then decodes its copy of the read pointer one
  address low at pointer values 1 mod 4 and one high at 2 mod 4. Only the
  overflow flag uses that copy, and the flag cannot set while core_clk runs.
* ``htg_lane_receive.sv:39``, lane 3, bit 1 of the byte distance after the
  first three bits of marker byte 3 stuck at 0. Two or three wrong bits
  among bits 24 to 26 then count two fewer, so a marker with 5 or 6 wrong
  bits is taken where it must be refused. The errors run had one refused
  marker, on lane 1 with its wrong bits spread one to a byte.

We first worked out from the RTL what a core_clk stop does, and wrote it into
the specification (When core_clk stops). The lanes keep writing, the ninth
block without a read overwrites the oldest entry and sets the sticky flag,
and the core reads n mod 16 entries when its clock returns. Nothing drops
alignment or counts the loss.

New phases:

* ``resets``, before the resets: with the stream paused and the buffers
  empty, core_clk is held low while every lane sends 8 blocks, four times at
  pointer phases one position apart (flag clear, nothing lost), then 9 blocks
  (flag set, the core reads block 8, blocks 1 to 7 and block 8 again) and 70
  blocks (64 rows lost, the last 6 read). The bench predicts the rows from the
  rule above and checks them at the port, and checks that REALIGN_COUNT,
  LOST_RECORDS, DESKEW_OVERFLOWS, SKEW_ERRORS and AM_CHECK_FAILS do not move.
  Each lane reset that follows must clear its own lane's flag and no other.
* ``errors``, after the lost marker: two more marker periods with a damaged
  marker on every lane, 1 to 5 wrong bits within one byte or across bytes
  and one bad header with 5 wrong bits. The three refused markers (lane 0
  with 5 bits in byte 0, lane 3 with bits 24 to 26 and 8 to 9, lane 2 with 2
  bits in byte 5 and 3 elsewhere) each spoil the lane's next data block, which
  the lane transmitter predicts from the receiver's descrambler history and
  the scoreboard checks. AM_CHECK_FAILS must grow by exactly 2, with no
  realignment, loss or skew error. The two extra periods would take
  histogram 0 past the bound of trigger 3, which the run expects never to
  fire, so the phase moves that bound from 100,000 to 1,000,000 first.

The mutated copies, built in place of the RTL file:

=================================  =====================================================
Mutant                             Result
=================================  =====================================================
htg_sync.sv, lane 0 read bit 0     resets fails: "LANE_STATUS after 8 blocks with core_clk
                                   stopped, round 0 (003) reads 0000110f, expected
                                   0000010f", at Verilator seeds 1 to 5
htg_lane_receive.sv:39, lane 3     errors fails: "row 49149 beat 1 is 41eb23f6..., expected
                                   416d76e7..."
none                               all 12 runs pass; resets at seeds 1 to 7, resets and
                                   errors from all ones and two random starts
=================================  =====================================================

=============================  =================  =================
Figure                         before             after
=============================  =================  =================
resets run (simulated time)    20 us              26 us
errors run (simulated time)    77 us              145 us
resets run, wall time          0.50 s             1.08 s
errors run, wall time          2.75 s             6.32 s
12 runs, wall time             11.4 s             16.3 s
mutants, all modules           27 of 30           29 of 30
mutants, control logic         20 of 20           20 of 20
lines covered                  971 of 983         973 of 983
branches covered               438 of 452         439 of 452
=============================  =================  =================

The before column is the sign-off from a clean checkout, the after column
the sign-off run above. Its mutants.csv lists both mutants as caught, the
first by ``test=resets`` and the second by ``test=errors``. The overflow
branch of the elastic buffer (``htg_elastic_buffer.sv:96``) is now covered::

   PASS  mutants      2 of 2 items passed, 729 s
         note: survivor 12 (all): rtl/htg_lane_lock.sv:20: bit 1 of the value after ...
   all      96.667 % (at least 85), 29 of 30 caught
   lines    98.983 % (at least 90), 973 of 983 covered
   branches 97.124 % (at least 90), 439 of 452 covered

The one survivor left is the window count mutant of the lock, which Mutants
and the first better tests lists as worked by hand to change no output, with
no proof run.

The errors run now takes about twice as long, and gate-level simulation
repeats it on two netlists from four starts. It ran at about 0.6 us of
simulated time a second on the netlists of the clean-checkout sign-off, so
each of those eight runs grows from about 2 minutes to about 4. Gate-level
simulation was not run with the new bench.

Not covered by the bench: a stop in mid-traffic in which the lanes lose
different numbers of blocks. The bench stops core_clk only with every lane
in a pause, because the entries in flight at an arbitrary instant are not
known to the bench. A copy of the bench outside the project stopped
core_clk for 300 to 340 ns in full traffic at eight seeds: every lane set its
flag and no counter moved until the next markers, where AM_CHECK_FAILS and
REALIGN_COUNT counted one each, SKEW_ERRORS none and LOST_RECORDS 0 or 32.
At seven seeds the rows at the port were wrong from the restart on, at one
they stayed right. Whether the rows are right again after the realignment
was not settled, because that copy's scoreboard lost its place. A slow core_clk was run once by hand (workload at 1.05
ns): alignment dropped after 211 rows and LOST_RECORDS counted every later
record, as the specification says, but no bench run repeats it.
