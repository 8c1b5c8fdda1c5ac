Clock tree margin below the taps
================================

Runs: F12's placement rebuilt from the clock trees on with ``make gds`` (8
threads), each followed by ``make check-clocks``: once with the tree script as
committed, once with the change below (F13, built twice with the same
figures) and once with a further step that was not kept (F13b). The rebuild
with the old script gave F12's figures to the last digit, so F12 is the
reference.

F12 met the specification's 80 ps of core_clk skew at SS with 9 ps to spare.
The skew definition record traced both ends of that skew to the tree below
the taps. The earliest flops were three register words of 8 to 10 flops, two
stages below their tap. The latest were output rows 1 and 3, five stages
below theirs, while rows 0 and 2 landed about 14 ps earlier.

Cause
-----

A tap that carries more than eight gates hangs them in groups of eight from
buffers placed beside them. The groups were cut from a list sorted by x + y,
so the four row gates, which sit together at x = 210 um, y = 79 um, fell into
two groups. Rows 0 and 2 had a buffer of their own beside them. Rows 1 and 3
shared theirs with six other gates spread from y = 14 to 79 um, and the buffer
sat at the group's centre, 40 um from the row gates. On the placement
estimate of the clock-tree stage their gates fired 19 ps later than those of
rows 0 and 2.

A register word needs a single buffer below its gate, so its flops end one or
two levels above those of a wide gate or of a column's own tree. Column
balancing cannot help, since it works on the mean of a whole column. The same
holds for a column's flops without a gate: in the column that holds the output
rows, the rows pull the mean up, no trunk stage is added, and its other 1,213
sinks ended 20 ps ahead of the median.

Fix
---

The gates on a tap are now grouped by halving the set across its longer side
until no part holds more than eight, so gates that sit together share one
buffer. All four row gates are now on one buffer.

After the columns are balanced, every branch below a tap is compared with the
median register arrival. A branch is the tree below a core_clk gate, or the
part of a column's tree that hangs from the tap without a gate. A branch whose
mean arrival lies ahead of the median gets BUFx4f delay stages at its top,
while each stage takes it closer to the median, the same rule as for the
columns. Behind a gate the stages go below the gate, so the gate's own clock
and its enable timing stay as they were. The stages are chosen by query on
the built tree, and the script writes each branch to
``5_cts_branch_delays.rpt``. On F13, 32 stages went into 22 branches: 21
gated branches (histogram register words, the trigger configuration words,
the skid register and histogram 2's input register) and the gate-free part
of the column at x = 197 um.

::

   u_analysis.u_regs.g_hist_word\[2\].u_bin_select.u_gate.u_icg      8 sinks, mean arrival  245.7 ps, 3 stages added, +2.8 ps from the median
   u_front.u_output.g_row\[3\].u_clock_gate.u_icg                   257 sinks, mean arrival  315.5 ps, 0 stages added, +30.6 ps from the median
   core_clk_trunk_0_197, no gate                                   1213 sinks, mean arrival  264.9 ps, 1 stages added, +1.2 ps from the median

These arrivals are the estimate on placement, which runs 8 to 20 ps above
the routed figures. With rows 1 and 3 earlier, the column at x = 197 um is
still the latest, but its mean fell from 290.5 to 286.7 ps, and two other
columns need one trunk stage less.

Figures
-------

From ``build/checks/clocks_slow.log`` and ``clocks_fast.log`` (judged
figures, no derates) and the flow's final reports, ps.

===================================  ===============  ===============
Figure                               F12              F13
===================================  ===============  ===============
core_clk skew, SS                    71.0             46.6
core_clk insertion, SS               300.0            297.4
core_clk earliest sink, SS           229.0            250.8
core_clk skew, FF                    43.4             27.7
core_clk insertion, FF               190.8            189.8
core_clk OCV spread, SS / FF         105.0 / 64.6     83.0 / 50.2
rx_clk0 skew / insertion, SS         36.0 / 167.8     36.1 / 167.6
rx_clk1 skew / insertion, SS         37.7 / 167.9     37.7 / 167.7
rx_clk2 skew / insertion, SS         56.5 / 146.1     56.4 / 146.1
rx_clk3 skew / insertion, SS         42.9 / 140.9     42.4 / 140.9
ring_clk skew / insertion, SS        8.0 / 154.9      12.3 / 157.8
rx_clk0 to rx_clk3 skew, FF          19.5 to 35.8     20.1 to 35.7
Setup WNS core_clk, final report     +29.5            +28.4
Hold WNS core_clk, final report      +14.4            +13.3
Hold WNS, all clocks                 +14.4            +12.7 (rx_clk0)
Hold buffers, CTS + groute + route   7,796            6,799
Global-route overflow, first/after   108 / 95         101 / 80
===================================  ===============  ===============

The earliest core_clk sink is now a flop in the tree below the tap at x = 23
um (a synchronizer of lane 0's write pointer, 250.8 ps), and the latest is a flop of trigger
word 3's threshold register (297.4 ps), behind a gate buffer, its gate and two
levels. Both ends are now spread over many branches rather than three
register words and two rows::

   PASS core_clk insertion 297.4 ps (limit 350) at u_analysis.u_regs.g_trigger_word[3].u_threshold.value[27]$_SDFF_PP0_/CLK
   PASS core_clk skew 46.6 ps (limit 80) from u_front.g_lane[0].u_elastic.g_write_sync[3].u_sync_write_gray.sync_q[1]$_DFF_P_/CLK
   PASS core_clk skew 27.7 ps (limit 80) from u_analysis.g_hist[1].u_histogram.g_copy[0].u_counter.alternate_q$_SDFF_PP1_/CLK

The lane trees were not changed. Each lane's eight gates already formed a
single group, and their small shifts come from the rebuilt placement around
them.

Not kept
--------

F13b added one more step after the column balancing: a gate whose branch ended
more than half its group buffer's delay after the median came off the buffer
and onto its tap, latest first, while the tap carried at most eight gates.
The gates of the four output rows, the output register, six threshold words
and two offset words moved, and core_clk reached 39.5 ps at SS (253.0 to 292.5
ps) and 25.5 ps at FF. Setup in the flow's final report fell to +25.6 ps and
hold to +13.1 ps, the worst setup path lying inside the tree below the tap at
x = 23 um. The median moved up by 1.1 ps, enough for the gate-free part of
that column to take a delay stage, and histogram 2's RAMs, whose leaves were
hung from that tree afterwards, became the latest sinks. The step was taken
out again.

Not run or open
---------------

* Setup and hold in the flow's final report are 1.1 ps below F12 for
  core_clk, and the worst hold over all clocks is rx_clk0's +12.7 ps against
  +14.4 ps, so the aim of keeping both at least at F12's level is not met.
  The worst setup path of F13 runs in matcher 0, between two flops of the
  tree that the tree builder made below the tap at x = 284 um. Their
  branches part at that tree's first buffer, below any stage that this
  change adds, and the capturing flop's clock is 37.6 ps earlier with the
  derates.
* No sign-off run was made on F13, so its setup, hold, clock-pin slew and
  gating figures are not known. A scan of every pin on a clock net at TT on
  the extracted wires, made for comparison only, found the worst at 46.3 ps
  on F13 against 47.3 ps on F12, and none over 60 ps.
* The late end is now the 32-flop threshold words and the output rows, which
  hang behind a gate buffer with two or three levels below the gate. The early
  end is the spread inside the column trees that the tree builder makes (up to
  35 ps within one column, with the derates). Neither was changed.
* ring_clk skew rose from 8.0 to 12.3 ps at SS. It has no limit.
