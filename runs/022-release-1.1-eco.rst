Release 1.1: the ECO on release 1.0's routed database (run E1)
==============================================================

Run: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` on a fresh clone
of commit 825e868 with an empty build folder. The target rebuilt release 1.0
(run F13's layout, unchanged), applied ``eco/release-1.1.patch`` to copies of
the sources, synthesized them (23 s), ran the ECO stage on 1.0's
``8_final.odb`` (14 s) and the final stage (17 s), and signed off both
releases side by side. The ECO's report, database and picture are the same as
those of the working build.

The change
----------

The rule and its checks are in the record on the repeated marker. In each
lane the next state of ``block_valid_q`` gains the term "and not (exact
marker and marker known and count zero)". The gates come from the kit's RVT
library, as the neighbouring logic does:

============================ ================== =========================================
Cell (in each lane's         Master             Inputs
``u_receive``)
============================ ================== =========================================
``repeat_count_low``         AND5x1             complemented count bits 0 to 4
``repeat_count_middle``      AND5x1             complemented count bits 5 to 9
``repeat_count_high``        AND4x1             complemented count bits 10 to 13
``repeat_count_nonzero``     NAND3x1            the three above
``repeat_marker_gate``       OA31x2             count not zero, complemented exact and
                                                known flags, old next state
============================ ================== =========================================

Each gate went into the run of fillers nearest to the pins it joins, 0.01 to
1.1 um from their centre, except lane 0's OA31, which found no free run
closer than 7.5 um. 108 fillers were taken out under the gates and 17 new ones
fill what is left. Every other cell was locked around legalization, and the
script compares every start cell's master, place and orientation. It stops if
one moved, and its self-test, which shifts one flop by a site, fails as it
must.

The 68 nets whose pins changed (in each lane the old next state, the two
flags and the 14 count bits) lost their wires, and with the 20 new nets they
were routed again, incrementally. The router also moved two nearby nets.
Sign-off counts 90 rerouted nets against the specification's estimate of 100.

.. image:: 022-eco-cells.png

The picture is drawn by ``make eco-picture`` from the final DEF of 1.1: the
20 gates are the red squares, four groups under the lanes' pins.

Slack before and after
----------------------

The flow's timing on extracted wires, one corner a session
(``make eco-timing``), in ps:

========== ============= ============= ============= =============
Clock      SS setup      SS hold       FF setup      FF hold
           1.0 / 1.1     1.0 / 1.1     1.0 / 1.1     1.0 / 1.1
========== ============= ============= ============= =============
core_clk   28.4 / 28.4   31.8 / 31.8   269.9 / 269.9 13.3 / 13.3
rx_clk0    722.3 / 722.2 49.9 / 49.9   1010.4/1010.4 12.7 / 12.7
rx_clk1    786.0 / 785.2 51.5 / 51.5   1001.9/1001.9 14.3 / 14.3
rx_clk2    734.0 / 733.3 49.7 / 49.7   1038.4/1038.4 14.8 / 14.8
rx_clk3    810.7 / 811.4 45.9 / 45.9   1033.7/1033.7 13.9 / 13.9
ring_clk   3242 / 3242   47.2 / 47.2   3513.5/3513.5 14.9 / 14.9
========== ============= ============= ============= =============

Paths into each lane's ``block_valid_q``, which now all pass the OA31:

==== ================ =============== ================ ===============
Lane SS setup         SS hold         FF setup         FF hold
==== ================ =============== ================ ===============
0    879.3 -> 836.9   144.5 -> 143.4  1418.6 -> 1397.1 61.6 -> 61.1
1    926.9 -> 857.5   177.8 -> 125.5  1441.4 -> 1409.5 73.1 -> 49.5
2    963.0 -> 935.6   159.3 -> 127.6  1466.2 -> 1450.4 68.1 -> 50.8
3    1007.0 -> 962.6  119.7 -> 107.9  1485.5 -> 1463.5 50.0 -> 41.2
==== ================ =============== ================ ===============

The worst setup path into ``block_valid_q`` still starts at the marker
distance and now ends through the OA31. The paths through the count gates
keep 1,612 ps of setup at SS and 70 ps of hold at FF. The one port whose
timing moves is ``scan_out[2]``: scan chain 2 ends at lane 2's count bit 5,
whose net gains an AND5 input, and its clock-to-output grows by 5 to 14 ps.
Release 1.1 therefore has timing views of its own in ``views/1.1``.

Equivalence
-----------

``make eco-equivalence`` proves the final netlist of 1.1 equal to the
patched sources (23 s, exit 0). Against the sources of release 1.0
(``make eco-equivalence-self-test``, run once, 815 s) the checker ended with
no answer (exit 2), and the only compare points left undecided are the four
``block_valid_q`` registers. The target accepts only that, or a difference
that names those registers. The two designs differ only after a repeated
marker, and an output shows it many cycles later, so the checker found
neither a proof nor a trace. This is weaker than a trace, and it is what we
have.

Sign-off
--------

Both configurations ran side by side at three jobs each. Release 1.1's run
took 86 minutes and release 1.0's 82. Lines of the 1.1 run::

   PASS  frozen       6 of 6 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 1178 s
   PASS  bench        20 of 20 items passed, 1309 s
   PASS  rtl          7 of 7 items passed, 1509 s
   PASS  slack        45 of 45 items passed, 1521 s
   PASS  ir           2 of 2 items passed, 3184 s
   PASS  gatesim      24 of 24 items passed, 4690 s
   PASS  drc          3 of 3 items passed, 4773 s
   PASS  mutants      2 of 2 items passed, 5179 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mapusa_htg_eco1: 30 passed; not applicable: antenna, levels, faults, record

   frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
   goals: cells_added 20 (at most 20), cells_removed 0, cells_moved 0, nets_rerouted 90 (at most 100)
   size: 72600 cells (at most 1.095e+05), buffers and ties aside; 73000 planned
   mutants: 29 of 30 caught, control 20 of 20
   setup_slack_ns=0.033892 hold_slack_ns=0.012144 power_mw=161.55 ir_drop_pct=1.445

and of the 1.0 run at the same commit::

   SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup_slack_ns=0.033892 hold_slack_ns=0.012145 power_mw=161.54

Release 1.1's sign-off sizes the synthesis of the patched sources (72,600
logic cells, 10 fewer than 1.0's), checks the ECO's netlist against it
(equiv) and against the patched RTL (rtl), and runs the patched bench on
both netlists (gatesim). The one mutant that survives in both runs is the
lane lock's window count bit, which ``make prove-mutants`` proves harmless.

==========================  ===============  ===============
Item                        1.0 (F13, E1)    1.1 (E1)
==========================  ===============  ===============
Verdict                     PASS, 29 passed  PASS, 30 passed
Setup, least slack          +33.9 ps         +33.9 ps
Hold, least slack           +12.1 ps         +12.1 ps
Placed cells                86,103           86,123
Cell area                   13,021.4 um2     13,024.3 um2
Wire length                 655,201 um       655,470 um
Power on the workload       161.54 mW        161.55 mW
IR drop, VDD / VSS          1.36% / 1.45%    1.36% / 1.45%
Clock-pin slew at TT        28.4 ps          28.4 ps
Rerouted nets               --               90
==========================  ===============  ===============

The project's own checks then passed in the same target, on release 1.0
(``make own-checks``) and on the 1.1 layout (``make eco-checks``): the
floorplan and scan targets (utilization 51.9%), clock insertion and skew at
SS and FF (core_clk 297.4 / 46.6 ps at SS and 189.8 / 27.7 ps at FF, the
same as 1.0; the worst lane clock 167.7 / 56.5 ps at SS, against 56.4 in
1.0), the Gray buses (117.9 ps and 13.0 ps, ``gray-buses-E1.txt``), the SLVT
share (7.19%), the scan shift through all eight chains, the four-state reset
run on the patched sources, each with its self-test, and the ECO's start-cell
self-test. ``make eco-equivalence`` proved the 1.1 netlist equal to the
patched sources in 20 s. The whole target took 122 minutes.

Not run: ``signoff run --release`` on either configuration, which needs a
whole run of its own after the record run.

Summary
-------

The README gave this account of release 1.1 until release 1.3.

**Release 1.1** is the block of commit 825e868, signed off by run E1. It is
release 1.0 with one fix, made as a functional ECO on release 1.0's routed
database: a lane no longer passes on a marker when it has kept no block since
the last block that it took as a marker. Release 1.0 loses alignment for a
marker period when a fill with a bad header and a damaged payload comes just
before the last lane's marker (review finding M5); release 1.1 keeps it. The
RTL change is ``eco/release-1.1.patch``, which make applies to copies of the
sources, and the ECO adds 20 gates in free sites, moves no placed cell and
routes 90 nets again (``runs/022-release-1.1-eco.rst``, with a picture of the
new gates). 1.1 changes no port, pin, outline, placement or clock tree, and its
abstract, pin list and pin orders equal 1.0's. Its timing views, in
``views/1.1``, differ only at ``scan_out[2]`` (5 to 14 ps).

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` on a fresh clone of
825e868 rebuilt release 1.0 from the RTL to GDS, applied the patch, ran the
ECO, wrote the views and pictures of both releases and ran both sign-offs
side by side, which ended after 82 and 86 minutes::

    SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mapusa_htg_eco1: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks of both releases that the target runs after them
(``make own-checks``, ``make eco-checks``, ``make eco-equivalence``) passed as
well, and the whole target took 122 minutes. Since then the bench has gained
three cases, which move the transmitter's fault injection from the patch into
the base bench; the patch's RTL part is unchanged, and so are release 1.1's
layout and views.
