Release 1.3: the two-error form counted, in spare cells and metal (runs S1 to S4)
=================================================================================

Release 1.3 counts the data block that a lane loses in the two-error form as
two records in LOST_RECORDS and sets a sticky per-lane flag in
LANE_STATUS[19:16] for the rows that leave one row late. Its RTL is
``eco/release-1.3.patch`` on the sources of release 1.1, and its layout is a
metal-only ECO on the final database of release 1.2 (run N14) by
``flow/mapusa_htg_release13/eco.tcl``. The function, the mapping onto spare
cells and the limits of the count are in the specification's section Release
1.3.

The ECO script places each cell of the fix in the nearest island that still
has a spare of a kind that serves its function, counted from the flop that
the cell belongs beside. It takes every input of a used spare off the
island's tie net, wires it, joins the spare flops to ungated clock leaves and
scan chains, and compares the master, place and orientation of every cell of
1.2 at the end. Its self-test, which shifts one flop by a site, fails as it
must.

S1: the first layout, slew missed and two lanes wrong
-----------------------------------------------------

The first layout used 118 spare cells (7 flops and 22 gates a lane, lane 2
one more, and one shared gate) with the synchronizer beside each lane. It
routed with no fault, 229 nets rerouted against the estimate of 235 then, and
its flow timing met (core_clk +20.6 ps at SS, hold +13.2 ps at FF). A whole
sign-off run on it (outside the repository's targets, on the 1.1 bench) failed
two groups::

   FAIL  electrical   7 of 13 items passed, 2855 s
           fail slew/func/SS: 13 pins over; worst spare_38_nor2x1_0/A 0.5062 ns (at most 0.32), spare_34_aoi21x1_0/A2 0.4008 ns (at most 0.32)
   FAIL  equiv        5 of 6 items passed, 3730 s
           fail registers: 2 of 16385 registers' next states differ from the synthesised netlist: u_analysis.u_regs.response_data[16], u_analysis.u_regs.response_data[17]

The slew misses were the long nets of the fix. Lane 0's pulse ran from its
synchronizer at x = 63 um to the release controller at x = 280 um and to the
register ring, about 300 um of wire on one INVx2, and the lane reset that
lane 3's flag reads hung a 175 um branch on a buffer of 1.2's reset tree,
which slowed that net's own loads too. The equivalence miss was a fault of
the script. The search for a buffered copy of a reset net that the fix may
join reused its loop variable, and where the net had no strong copy it
returned the last net that it visited instead of the net itself. For lanes 0
and 1 that was an inverted copy, so their late-rows flags were held clear
while the lane ran and could set only while it was in reset. The equivalence checker had ended undecided (exit
2) on this netlist in every form that was tried (the 1.3 synthesis' hints,
release 1.2's hints, the reset named, and against the 1.3 synthesized
netlist), after 127 to 1,342 s, without naming the fault. Sign-off's
register-by-register check named it.

S2: repeaters, the synchronizer halfway, and the copy fixed
-----------------------------------------------------------

Three changes went into the script, each judged on the flow's timing with a
report of slew and capacitance violators at each corner
(``flow/mapusa_htg_release13/timing.tcl``):

* Every connection longer than 55 um gets a chain of spare buffers (BUFx2,
  or AND2x2 and OR2x2 with joined inputs), spaced evenly along it. A cell
  whose far loads lie in more than one direction starts each chain in its
  own island, and a net of 1.2 that a weak cell drives and the fix reads in
  several islands is tapped once by a buffer beside its nearest pin. Without
  these two rules lane 1's pulse still drove two branches at 0.36 ns, and
  the release controller's counting flag, whose flop drove four new loads
  directly, reached 0.35 ns at its own old loads too.
* The synchronizer, the step register and the pulse moved halfway between
  the lane and the release controller. Beside the lane, lane 2's pulse path
  missed setup by 13.9 ps with its repeaters; beside the release controller,
  lane 0's toggle took 618 ps to the first stage against the crossing's
  600 ps.
* The copy search keeps the net it was given.

The fix now takes 152 spare cells, 34 of them repeaters, and 261 nets change
pins. The specification's estimate became 261 and room for 16, 277.

========================== ========== ========== ==========
Figure                     S1         S2         Release 1.2
========================== ========== ========== ==========
Spare cells used           118        152        --
Repeaters                  0          34         --
Nets whose pins change     219        261        --
Slew violators, SS         14         0          0
core_clk setup, SS (ps)    +20.6      +21.0      +24.3
Hold, FF (ps)              +13.2      +13.2      +14.9
========================== ========== ========== ==========

Figures from the flow's timing on extracted wires (``make release13-timing``),
one corner a session. The slew counts are the flow's report, which is a
little more pessimistic than sign-off's (0.533 against 0.506 ns at the worst
pin of S1).

On S2 the proof of the routed netlist against the 1.3 sources passed in 28 s
(``make release13-equivalence``, exit 0). The run against release 1.1's
sources that must fail (``make release13-equivalence-self-test``) ended
undecided (exit 2) after 853 s with the hints of release 1.2's synthesis, so
the self-test fails. A second try with the resets named and held for four
cycles used up its search budget after 1,537 s, also undecided, and in run S4
a third, with the registers paired one to one, ended undecided after 313 s,
since 20,980 registers found no partner by name. The checker
has not been seen to tell release 1.3 from 1.1, and the item stays open.
``tools/equivalence-1.3-excerpt.txt`` keeps the verdicts of these runs.

The change
----------

The fix uses 152 spare cells in 20 of the 40 islands
(``build/release13/flow/reports/eco_fix.rpt`` lists each cell, its role and
its island):

======================== ===== ===== ========== ===================================================
Islands                  Used  Flops Repeaters  Mostly
======================== ===== ===== ========== ===================================================
33, 35, 36, 38           13-17 2     0-1        each lane's rx_clk logic (lanes 0 to 3), lane 0's
                                                synchronizer in 35, the loss gates in 38
34, 26, 27               7-12  2     2-3        late-rows flags and LANE_STATUS gates, lane 2's in 27
37, 30, 28, 29, 22, 20   5-12  2     1-3        synchronizers, step registers and pulses of lanes
                                                1 to 3, lane 3's rx_clk logic in 30
25, 39                   1     1     0          lane 0's toggle, lane 3's step register
12, 13, 19, 21, 31       1-3   0     1-3        repeaters only, on lane 3's pulse and step
======================== ===== ===== ========== ===================================================

688 spare cells are left, 52 of them flops, and 20 islands are untouched.
Islands 35, 36 and 38 keep 4 cells and no flop, 33 keeps 8, and every other
island keeps 9 or more.

Each spare flop went on the nearest leaf net of its domain's tree that no
clock gate drives and that carries a flop on a chain, and into the scan chain
ahead of that flop, with its scan enable. The 28 flops joined 16 leaf nets.

Routing
-------

Nets that lost a pin (the tie nets, the old next-state nets of
``lost_write_q`` and the reply flops, the scan inputs that moved) and the new
nets lost their wires and were routed again; nets that only gained a pin kept
theirs. The route left no fault.

The router chooses each new wire's layer itself. The first tries guided the
new nets onto M2 to M4, with layer adjustments and then with the global
route's layer range, and the new wires still used M5 to M7. So the masks of
M1 to M7 and V1 to V6 change, and V7, M8, V8, M9, V9 and Pad stay, which
sign-off's frozen check holds (``layers``). Restricting the router's top layer
to M4 instead reroutes every net that has wire above it (the first try did
that, 21 minutes and 7,816 faults left) and was not kept.

Timing
------

From ``make release13-timing``, the flow's timing on extracted wires, one
corner a session, in ps (worst path through the new cells and the scan
inputs after the joined spares):

========================= ========== ========== ========== ==========
Paths through the fix     SS setup   SS hold    FF setup   FF hold
========================= ========== ========== ========== ==========
functional mode           +21.0      +64.8      +414.4     +21.7
shift mode                +197.0     +64.8      +414.4     +21.7
========================= ========== ========== ========== ==========

The +21.0 ps at SS is lane 1's pulse, from the second synchronizer stage
through the XOR, two repeaters and the loss gates into ``lost_write_q[1]``;
it is the block's worst core_clk path in the flow's report (+24.3 ps in 1.2).
The least hold slack, +21.7 ps at FF, is the shift path into lane 0's step
register. The toggle's path into the first stage and its repeaters have no
hold check, as every crossing from the lanes, and against their 600 ps bound
the least slack is lane 2's, +197.0 ps (lane 0's, the longest, +237.5 ps).

The 28 flops joined 16 leaf nets, whose arrival at the flop after the joined
spares shifts by +0.6 to +5.4 ps at SS and +0.3 to +3.0 ps at FF. The chains
grow to 870 flops on each lane chain (867 in 1.2) and 4,181, 4,181 and 4,184
on the core_clk chains (4,177, 4,177, 4,176); the ring chain keeps 329.

Sign-off
--------

Run S3: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_PARALLEL=2
SIGNOFF_JOBS=3`` on a clean clone of commit a9eb9fd. It rebuilt release 1.0
from its RTL, the ECO of 1.1, the layout of 1.2 and the ECO of 1.3, whose
final DEF equals S2's, in 25 minutes, and then ran the sign-offs of 1.3 and
1.0 side by side with the project's own checks of all four releases beside
them. Release 1.3's run took 8,175 s (2 h 16 min), release 1.0's about the
same. The lines of release 1.3's run::

   PASS  lock         1 of 1 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  grid         7 of 7 items passed, 357 s
   PASS  crossings    13 of 13 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  parasitics   3 of 3 items passed, 1841 s
   PASS  electrical   13 of 13 items passed, 1841 s
   PASS  slack        45 of 45 items passed, 1849 s
   PASS  corners      11 of 11 items passed, 1852 s
   PASS  frozen       13 of 13 items passed, 1927 s
   PASS  bench        20 of 20 items passed, 2413 s
   PASS  equiv        6 of 6 items passed, 2563 s
   PASS  coverage     3 of 3 items passed, 2716 s
   PASS  power        8 of 8 items passed, 2726 s
   PASS  rtl          7 of 7 items passed, 3112 s
   PASS  routing      6 of 6 items passed, 3717 s
   PASS  macros       15 of 15 items passed, 3717 s
   PASS  ir           2 of 2 items passed, 3956 s
   PASS  clocks       40 of 40 items passed, 5758 s
   PASS  constrained  19 of 19 items passed, 5758 s
   PASS  exceptions   3 of 3 items passed, 5758 s
   PASS  sdc          27 of 27 items passed, 5759 s
   PASS  gatesim      24 of 24 items passed, 7568 s
   PASS  drc          3 of 3 items passed, 7720 s
   PASS  mutants      2 of 2 items passed, 8175 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mapusa_htg_release13: 30 passed; not applicable: antenna, levels, faults, record

Its goals read 0 cells added, removed, moved and resized and 271 nets
rerouted (at most 277), and its frozen check 0 changes to the base layers,
ports, pins, pin order, outline, clock tree and the layers V7 to Pad, the 28
spare flops excepted. The rebuilt check found 1.3's abstract, pin list and
pin orders equal to release 1.0's committed views and its timing views equal
to ``views/1.3``. The mutant draw on the 1.3 sources caught 29 of 30, the
survivor being the known one in the lane lock, and no mutant fell in the
1.3 change. Release 1.0's run ended::

   SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks and proofs of all four releases passed (exit 0, about 100
minutes), among them the floorplan, scan, clock, Gray bus, threshold and
reset checks of 1.3 with their self-tests and the proof of 1.3 against its
sources. The runs of releases 1.2 and 1.1 then started and were stopped
within five minutes, because two more runs of this length did not fit in
the session. So ``make signoff`` did not reach its verdict in S3; run S4
(below) ran those two runs in the same clone.

The incremental session of the ECO took the detailed wires off one clock
leaf net, ``clknet_leaf_27_core_clk_trunk_0_284_net``, whose global route it
kept, and the detailed router drew it again. Sign-off's clock tree check
counts no change, and core_clk's skew at SS is 67.7 ps against 68.1 ps in
1.2 by ``make check-clocks``.

The scan splices hang a branch on the output of the flop before each joined
spare. On lanes 1 and 2 that flop is bit 2 of the write Gray pointer, and the
branches of 43.7 and 29.7 um raise those bits' delay to 189.3 and 166.3 ps
and the buses' bit-to-bit skew to 71.8 and 51.5 ps (``make check-gray``; in
1.2 at most 114.6 and 17.3 ps), inside the limits of 600 and 150 ps. The
next fix should splice after a flop near the island that drives no crossing.

Run S4: the rest of ``make signoff``, and release mode
------------------------------------------------------

S4 ran the two whole sign-offs that S3 had stopped, in S3's clone of a9eb9fd
with its builds kept, through the targets that ``make signoff`` runs for
them: ``make build/signoff/mapusa_htg_release12.exit SIGNOFF_ARGS=--record``
and then the same for ``mapusa_htg_eco1``, each with one release-mode run
beside it, so that no more than two sign-offs ran at once. Their rebuilt
checks found each release's views equal to those that S3 had built. They
ended::

   SIGNOFF PASS mapusa_htg_release12: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS mapusa_htg_eco1: 30 passed; not applicable: antenna, levels, faults, record

in 7,304 s and 6,564 s. With them the exit codes of the four runs and of the
own checks (S3) that ``make signoff`` tests are all 0 on that clone, and
``runs/signoff.csv`` as the four runs wrote it equals the committed file:
releases 1.2 and 1.1 repeat the figures of N14 and E1. So every release is
signed off from commit a9eb9fd, in two sittings, S3 and S4, rather than in
one call of ``make signoff``.

Release mode ran on two fresh clones of 3cfc3b8, which differs from a9eb9fd
only in documents, S3's rows in ``runs/signoff.csv``, the tool notes and the
default of ``SIGNOFF_PARALLEL``. In the first, ``make
release13-signoff-inputs`` laid out release 1.2 again from the patched sources
and made the ECO of 1.3 on it in 9 minutes, with a
final DEF equal to S2's (SHA-256 f44fc3ca4a12...), and
``signoff run signoff/mapusa_htg_release13.toml -j 3 --release`` took 7,438 s
and ended::

   PASS  frozen       13 of 13 items passed, 500 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mapusa_htg_release13: 31 passed; not applicable: antenna, levels, faults

Its figures equal S3's: setup +31.6 ps, hold +12.6 ps, 161.74 mW, 747,161 um
of wire, 72,751 logic cells. In the second, ``make eco-signoff-inputs``
rebuilt release 1.0 and the ECO of 1.1 in 535 s, and
``signoff run signoff/mapusa_htg_eco1.toml -j 3 --release`` took 6,203 s
and ended::

   PASS  frozen       6 of 6 items passed, 404 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mapusa_htg_eco1: 31 passed; not applicable: antenna, levels, faults

with the figures of E1 (setup +33.9 ps, hold +12.1 ps, 161.55 mW).

One sign-off, with one other beside it, peaked at 19.1 to 19.8 GiB
(``scripts/memory_peak.py``: 1.2's run 19.43, 1.1's 19.14 and 1.3's
release-mode run 19.79 GiB; 1.1's release-mode run 20.46 GiB), and the machine at 35.3 GiB, at the times when
the second clone's build (3.0 GiB at its peak) or a second sign-off's peak
fell beside it.

Memory
------

S1's sign-off, with no other sign-off beside it, peaked at 21.9 GB
(proportional set size of its process tree, ``scripts/memory_peak.py``),
above 16 GB for 518 s in all. In S3 the machine
peaked at 39.5 GB with two sign-offs and the own checks. CI took 756 s on
the otherwise idle machine after S3 and peaked at 15.4 GB (907 s and 13.7 GB
beside S3's builds). Two runs and CI would pass the machine's 47 GB, so
``SIGNOFF_PARALLEL`` defaults to 1. S3 set 2 with nothing else running.

Before and after
----------------

====================================== ================ =================
Figure                                 Release 1.2      Release 1.3
====================================== ================ =================
Cells placed (fill, decap, taps aside) 88,613           88,613
Spare cells used / left                0 / 840          152 / 688
Nets rerouted, layers whose masks      --               271; M1 to M7 and
change                                                  V1 to V6
Leaf arrival shift, SS / FF            --               +0.6 to +5.4 /
                                                        +0.3 to +3.0 ps
New paths, setup SS / hold FF          --               +21.0 / +21.7 ps
Setup, sign-off, SS                    +31.2 ps         +31.6 ps
Hold, sign-off, FF                     +14.8 ps         +12.6 ps
Scan chains                            867 x4, 329,     870 x4, 329,
                                       4,177, 4,177,    4,181, 4,181,
                                       4,176            4,184
Power on the workload, TT              161.7 mW         161.7 mW
Static IR drop, VDD / VSS              1.36 / 1.30%     1.36 / 1.30%
core_clk skew, SS (own check)          68.1 ps          67.7 ps
Worst Gray bus, delay / skew           114.6 / 17.3 ps  189.3 / 71.8 ps
Wire length                            740,950 um       747,161 um
Sign-off                               SIGNOFF PASS, 29 SIGNOFF PASS, 30
                                       (N14, S4)        (S3); 31 in
                                                        release mode (S4)
====================================== ================ =================

Not run: one call of ``make signoff`` from start to end (it ran in two
sittings, S3 and S4). The equivalence self-test against 1.1's sources is
undecided, as above.
