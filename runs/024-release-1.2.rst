Release 1.2
===========

Run N14: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` on a fresh
clone of commit 9e0b1ff, which rebuilt release 1.0 from its RTL, ran the ECO
of release 1.1 and laid out release 1.2 from the synthesis of the patched
sources, wrote the views and pictures of each, and ran the three sign-offs
side by side and the project's own checks of each after them. Release 1.2's
layout in that clone is the layout of N13 (the floorplan record), the same
DEF at every stage as the working tree's.

The three sign-offs started together 17 minutes after the clone, and a CI
run on another clone went on beside them. Two ended after 108 minutes::

   SIGNOFF PASS mapusa_htg_release12: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run of release 1.1 printed 13 groups, the last ``rtl`` after 1,058 s, and
then stopped with no verdict. The kernel's log shows why::

   Out of memory: Killed process 27917 (python3) total-vm:13201348kB, anon-rss:9388196kB

The three runs and the CI run together had outgrown the machine's 47 GB. The
project's own checks of all three releases then passed in the same target
(``make own-checks``, ``make eco-checks``, ``make eco-equivalence``, ``make
release12-checks``, ``make release12-equivalence``), which ended after 176
minutes with exit status 2 for the stopped run. Release 1.1's sign-off was
started again alone in the same clone, with ``--record``.

The run again alone ended::

   SIGNOFF PASS mapusa_htg_eco1: 30 passed; not applicable: antenna, levels, faults, record

Lines of release 1.2's sign-off::

   PASS  rebuilt      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       40 of 40 items passed
   figures: setup_slack_ns=0.031203 hold_slack_ns=0.014775 wire_length_um=7.4095e+05 power_mw=161.69
   drop/VDD  1.3611 % (at most 2.5), 9.53 mV at u_analysis.g_hist[2].u_histogram.g_copy[2].u_counter.u_ram.u_macro
   drop/VSS  1.3023 % (at most 2.5), 9.12 mV at u_front.g_lane[0].u_deskew.u_ram.u_macro

The rebuilt check found 1.2's abstract, pin list and pin orders equal to
release 1.0's committed views, and its timing views equal to ``views/1.2``.

Release mode
------------

``signoff run signoff/mapusa_htg_release12.toml --release`` ran on a second
fresh clone of 9e0b1ff that built release 1.2's inputs alone
(``make release12-signoff-inputs``). Its first run started before the record
rows of N14 were committed and ended::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mapusa_htg_release12: run once with --record, and commit it
   SIGNOFF FAIL mapusa_htg_release12 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every other group passed. The rows were committed at 6fc6354, and the run was
started again on that commit, whose layout inputs equal 9e0b1ff's.

The run again ended::

   SIGNOFF PASS mapusa_htg_release12: 30 passed; not applicable: frozen, antenna, levels, faults


Release 1.2 against release 1.1
-------------------------------

The figures of release 1.1 are those of run E1, the figures of release 1.2
those of N14 and of ``make release12-timing`` on the same layout (SS, 5% OCV,
extracted wires; the flow's own timing for the tag RAM rows).

====================================== ========================= =========================
Figure                                 Release 1.1 (E1)          Release 1.2 (N14)
====================================== ========================= =========================
Global-route overflow, first / after   101 / 80 edges            107 / 75 edges
repair
Setup, least slack (sign-off, SS)      +33.9 ps                  +31.2 ps
Hold, least slack (sign-off, FF)       +12.1 ps                  +14.8 ps
Tag 0 to match_value, setup (SS)       +34.3 ps                  +53.1 ps
Tag 1 to match_value, setup (SS)       +38.4 ps                  +37.6 ps
Tag 2 to match_value, setup (SS)       +52.5 ps                  +91.9 ps
Tag 3 to match_value, setup (SS)       +58.9 ps                  +85.3 ps
Into the tag RAMs, setup (SS), worst   +213.5 ps                 +323.0 ps
Routed wire length                     655,470 um                740,950 um
core_clk insertion / skew, SS          297.4 / 46.6 ps           304.2 / 68.1 ps
core_clk insertion / skew, FF          189.8 / 27.7 ps           196.3 / 44.8 ps
core_clk skew, sign-off's figure       55.8 ps (1.0)             69.2 ps
rx_clk insertion / skew, SS, worst     167.7 / 56.5 ps           147.3 / 57.4 ps
Clock-pin slew, TT                     28.4 ps                   27.5 ps
Static IR drop, VDD / VSS              1.36% / 1.45%             1.36% / 1.30%
Power on the workload, TT              161.5 mW                  161.7 mW
Logic cells (synthesis)                72,600                    72,600
Placed cells (fill, decap, taps        86,123                    88,613
aside)
Spare cells                            none                      840 and 40 ties
SLVT share                             7.19%                     6.55%
Gray buses, delay / skew               117.9 / 13.0 ps           114.6 / 17.3 ps
Matcher registers from their RAM       134 to 168 um (1.0)       32 to 33 um
(median)
Lane front registers from their pins   25 to 82 um (1.0)         22 to 27 um
(median)
====================================== ========================= =========================

The tag RAM rows give the worst setup slack from each tag RAM's read data to
the matcher's ``match_value`` register. The matchers now sit at their RAMs'
pins, and the paths from tags 0, 2 and 3 gained 19 to 39 ps, while tag 1's
stayed within a picosecond. The worst core_clk path of release 1.2 is no
longer a tag RAM path but an increment loop of histogram 0 (copy 1), whose
RAM is clocked 56 ps after the forward register that the loop ends on.

The wires grew by 13%. Holding each matcher at its RAM and each lane's front
at its pins shortens the wires inside those units, but the wires between the
units run further: the east cluster's scan engine and configuration wires
cross the block to the trigger and the register ring, lane 2's RAM stands 73
um from its lane, and the matchers' counters reach the register ring from
the middle of the block.

Insertion rose by 7 ps at SS, as the review of the derivation expected (the
far deskew RAMs stand about 9 um further from the core_clk pin), and core_clk
skew rose from 46.6 to 68.1 ps at SS, within the limit of 80. The lane trees
are shorter, since each lane's front now sits under its pins.

The static drop of VDD, 1.36% at histogram 2's copy 2 RAM, is as before.
VSS fell from 1.45% to 1.30%, now worst at lane 0's deskew RAM. The east
cluster with its two deskew RAMs did not become the worst spot, which the
review had estimated at about 1.6%. Power is within 0.2 mW of release 1.1's,
since the same logic runs the same workload.

Spare cells
-----------

The 40 islands hold 840 spare gates and flops and 40 tie cells. The floorplan
check found each island whole, every spare input on its island's tie net,
every output open, the spare flops on no chain, and every point of the core
within 43.7 um of an island. The picture marks each spare and tie cell with a
red square. No metal-only fix has been made with them yet.

.. image:: ../doc/layout_release12.png

Not run or not met
------------------

* Global routing ends with 107 / 75 gcell edges over the adjusted capacity,
  against the goal of none (``runs/023-release-1.2-floorplans.rst``).
* ``signoff run --release`` ran on release 1.2 (see Release mode) and was not run on release 1.1.

Summary
-------

The README gave this account of release 1.2 and the exit criteria of the
three releases until release 1.3.

**Release 1.2** is the block of commit 9e0b1ff, signed off by run N14. It is
the design of release 1.1, whose sources it takes (the locked RTL with
``eco/release-1.1.patch``), laid out again from synthesis on a floorplan drawn
from the wires between the units, with 840 spare cells for metal-only fixes.
Its function, pins, pin orders and outline are those of releases 1.0 and 1.1,
so it drops into the chip in place of either, and its abstract, pin list and
pin orders equal release 1.0's. Its timing views are in ``views/1.2``. The
floorplan is derived in the specification's section Release 1.2 and was
judged at global route in thirteen runs (``runs/023-release-1.2-floorplans.rst``).
Each matcher now sits at its tag RAM's pins (its registers a median 32 to 33
um from them, against 134 to 168 um in release 1.0) and each lane's front
under its pins, and the third histogram cluster moved to the east end.
What it gained and cost against release 1.1 is in
``runs/024-release-1.2.rst``: the tag RAM paths gained up to 39 ps, core_clk
skew rose from 55.8 to 69.2 ps (sign-off's figure), and the wires grew by
13%. Its global route still ends with overflow (107 / 75 edges against 101 /
80), so the goal of none is not met (see Open).

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` on a fresh clone of
9e0b1ff (run N14) rebuilt release 1.0 from the RTL to GDS, applied the patch,
ran the ECO of release 1.1, laid out release 1.2, wrote the views and
pictures of each and ran the three sign-offs side by side::

    SIGNOFF PASS mapusa_htg_release12: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record

Both runs took 108 minutes. The project's own checks of the three releases
that the target runs after them (``make own-checks``, ``make eco-checks``,
``make eco-equivalence``, ``make release12-checks``, ``make release12-equivalence``)
all passed, and the whole target took 176 minutes. Its exit status was 2,
because the run of release 1.1 had stopped, as the next paragraph says. The
figures of both runs are recorded in ``runs/signoff.csv``, and
``signoff/pending`` is empty.

Release 1.1's run in that target stopped with no verdict: the machine ran
out of memory while a CI run went on beside the three sign-offs, and the
kernel stopped it (``runs/024-release-1.2.rst``). It was run again alone in
the same clone, with ``--record``::

    SIGNOFF PASS mapusa_htg_eco1: 30 passed; not applicable: antenna, levels, faults, record

Its own checks had passed in the target.

Sign-off's release mode ran on release 1.2 on a fresh clone of its own. Its
first run started before the record rows were committed and failed only its
record check. Run again on 6fc6354, which commits them::

    SIGNOFF PASS mapusa_htg_release12: 30 passed; not applicable: frozen, antenna, levels, faults

The exit criteria of the three releases, as measured by runs N14 (releases
1.0 and 1.2) and E1 (release 1.1); the bench figures are the same in all
three:

* The bench runs lossless at full rate with 48 blocks of skew and a
  different ppm offset on each lane, within +/-200 ppm (``+test=workload``):
  4.000 records per core cycle, 0 records lost, 0 losses counted.
* The measured scan revisit interval is 2,042.2 ns at full load (at most
  2,057.2 ns over all runs), within 2,500 ns.
* The Gray bus report from routed parasitics is ``runs/gray-buses-N14.txt``
  for release 1.2, ``runs/gray-buses-E1.txt`` for release 1.1 and
  ``runs/gray-buses-F13.txt`` for release 1.0.
* The hand-off views are built by ``make handoff``, ``make eco-handoff`` and
  ``make release12-handoff`` in the same target (GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF per corner, both SDCs, pin list and pin orders). The
  abstract, the timing views and the pin list are kept in ``views/``, with the
  timing views of 1.1 and 1.2 in ``views/1.1`` and ``views/1.2``, and each
  sign-off's rebuilt check found them equal to the new ones; the abstract,
  pin list and pin orders of 1.1 and 1.2 equal 1.0's.
  ``doc/integration.rst`` lists the views for chip integration.
