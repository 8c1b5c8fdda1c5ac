Clock skew, defined and measured
================================

Runs: ``make integration-tables TABLE_RUN='F12, commit 154427f'``, which
runs ``make check-clocks``, and the clock lines of ``make checks-self-test``,
on the routed block of run F12 (commit 154427f) with 4 threads and the
reworked ``scripts/check_clocks.tcl``. No layout was changed.

Until now the own check judged core_clk at 71.0 ps of skew at SS, the latest
arrival against the latest, while the tool's early-against-late reading had
given 99.8 ps on run F7 and was not taken on F12. The specification did not
say which of the two the 80 ps limit means, nor which sinks count.

Definition
----------

The specification (section Insertion and skew) now fixes it. The sinks are
every flop clock pin and every memory clock pin, both pins of a two-clock
memory included. Clock-gate clock pins are reported but are not sinks, since
each gate hangs at a tap ahead of its flops. Insertion is the latest rising
arrival at a sink from the edge at the clock pin, and skew is the latest less
the earliest, on the routed parasitics without derates, at SS and at FF, one
corner a session. OCV stays in sign-off's setup and hold checks, which take
the derate off the shared part of the tree (the clock reconvergence
pessimism lines of its reports, 9 to 14 ps on the first setup paths of F12
at SS). A flat early-against-late spread charges 5% on the whole 300 ps,
trunk included, and between flops that never exchange data, so it is printed
for comparison only.

The check used to leave out the clock gates, because the timer does not
count an integrated gate as a register. It now collects the gates' pins
beside the flops and all 36 memory clock pins, reports the gates apart,
prints each clock's two extreme sinks with the tree stages back to the port,
and writes the arrival tables of the integration notes.

Figures
-------

From ``build/checks/clocks_slow.log`` and ``clocks_fast.log``; ps, skew
judged, OCV spread for information.

==========  =========  =========  =========  =========  =========  =========
Clock       Insertion  Skew       OCV        Insertion  Skew       OCV
            SS         SS         spread SS  FF         FF         spread FF
==========  =========  =========  =========  =========  =========  =========
core_clk    300.0      71.0       105.0      190.8      43.4       64.6
rx_clk0     167.8      36.0       56.5       104.9      19.5       31.9
rx_clk1     167.9      37.7       59.4       105.5      25.2       37.9
rx_clk2     146.1      56.5       72.2       89.5       35.8       44.9
rx_clk3     140.9      42.9       59.5       85.9       27.8       37.4
ring_clk    154.9      8.0        29.7       97.5       4.0        17.0
==========  =========  =========  =========  =========  =========  =========

The OCV spread of core_clk runs from 210.1 ps (earliest, early derate) to
315.0 ps (latest, late derate). core_clk's 45 gates arrive at 178.9 to 205.2
ps at SS. Counted as sinks they would give 121.1 ps of skew. They are nodes of the
tree, with their flops below them, and sign-off's gating check times their
enables against their own arrival, so the definition treats them as the tree
builder does. Sign-off's report of the same run records 74.1
ps as its clock skew figure, by a definition of its own.

::

   PASS core_clk insertion 300.0 ps (limit 350) at u_front.u_output.g_row[3].row_q[15]$_DFF_P_/CLK
   PASS core_clk skew 71.0 ps (limit 80) from u_analysis.u_regs.g_hist_word[2].u_bin_select.value[6]$_SDFF_PP0_/CLK
   CLOCKS PASS (slow)
   PASS core_clk insertion 190.8 ps (limit 350) at u_analysis.g_hist[2].u_histogram.g_copy[1].u_counter.u_ram.u_macro/wclk
   PASS core_clk skew 43.4 ps (limit 80) from u_analysis.u_regs.g_hist_word[2].u_bin_select.value[6]$_SDFF_PP0_/CLK
   CLOCKS PASS (fast)

The self-test still adds 300 fF to a core leaf net and fails both core_clk
limits (489.6 ps, 260.6 ps), and a clock with no sinks stops the check. A
missing SPEF, an unknown corner and a table without the run's name all fail.

Worst pair at SS
----------------

The earliest sink is bit 6 of histogram 2's bin-select register word, at x =
54.7 um, y = 49.0 um, west of centre in the strip. The latest is bit 15 of
row 3 of the output row buffer, at x = 219.3 um, y = 48.7 um, east of the
root. Both share the root at the south pin and the trunk buffer in the
centre of the strip (71.3 ps), and part ways there.

Arrivals at the output of each stage, in ps:

================================  =======  ================================  =======
Early branch (west)               ps       Late branch (east)                ps
================================  =======  ================================  =======
trunk_2_88                        108.3    trunk_2_262                       108.5
trunk_1_44                        133.4    trunk_1_219                       133.5
two delay buffers                 168.2    (none)
trunk_0_66                        186.1    trunk_0_197                       156.0
(none)                                     clock_gate_buffer_0               184.5
the word's gate, on the tap net   210.0    row 3's gate                      222.8
(none)                                     BUFx16f, BUFx12f                  271.0
BUFx16f for the word's 8 flops    229.0    BUFx8 for 19 of the row's flops   299.3
================================  =======  ================================  =======

The trunk is balanced (the west tap is even 30 ps later than the east one,
with two delay buffers added by the tree builder). The 71 ps come from below
the taps. A register word is 8 to 10 flops, which one buffer drives, so its
flops are two stages below the tap. An output row is 257 flops spread over
61 x 35 um, which the builder drives through a gate buffer, the gate and
three levels under it, five stages below the tap.

The two tails are small. Only 26 flops arrive before 240 ps, all in three
register words (histogram 1's bin-select and preset-select and histogram 2's
bin-select), and 514 arrive after 295 ps, all in output rows 1 and 3. Rows 0
and 2 arrive at 281 to 286 ps. The median flop is at 266.7 ps.

The two groups exchange no data: a path search from either group to the
other finds no path. With the derates, every path into or out of the early
words has at least 184 ps of setup and 66 ps of hold slack at SS, and every
path of the late rows at least 429 ps and 57 ps.

Decision
--------

The tree meets the specification at both corners, and no change is made to
it in this record. Setup and hold, which carry the OCV, pass in sign-off
with +32.9 ps and +14.1 ps on F12, and the worst pair is not a timing pair.

The 9 ps left at SS is thin, though. In the run records the routed core_clk
skew has moved between 55.8 ps (F7, as the sign-off record gives it) and
88.1 ps (F5), so a rebuild after a change to placement can fail the limit. We therefore ask the tree script for margin
below the taps, where the skew is made:

* give the small register words a second buffer stage below their gate, or
  a delay buffer, so that their flops land near the median. That lifts the
  26 early flops by 20 to 25 ps, to the next earliest flops at 240.6 ps, and
  takes the skew to about 300 - 240 = 60 ps.
* build output rows 1 and 3 to the level of rows 0 and 2, which would take
  about 14 ps off the late end.

Both figures are estimates from the stage delays above and were not run.

Not run or open
---------------

* Why rows 1 and 3 land 14 ps later than rows 0 and 2 was not traced.
* The flat OCV spread (105.0 ps at SS) stays above 80 ps and is not judged.
* The whole ``make own-checks`` was not run, only its clock lines.
