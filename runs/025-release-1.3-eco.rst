Release 1.3: the two-error form counted, in spare cells and metal (runs S1 to S3)
================================================================================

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
its flow timing met (core_clk +20.6 ps at SS, hold +14.8 ps at FF). A whole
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
outside reset and set in it. The checker (eqcheck) had ended undecided (exit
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
  several islands is tapped once by a buffer beside its nearest pin. With
  chains every 50 um from the source's island alone, lane 1's pulse still
  drove two branches at 0.36 ns, and the tapped net of the release
  controller's counting flag had 0.35 ns at its four new loads.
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
Hold, FF (ps)              +14.8      +13.2      +14.9
========================== ========== ========== ==========

Figures from the flow's timing on extracted wires (``make release13-timing``),
one corner a session. The slew counts are the flow's report, which is a
little more pessimistic than sign-off's (0.533 against 0.506 ns at the worst
pin of S1).

On S2 the proof of the routed netlist against the 1.3 sources passed in 28 s
(``make release13-equivalence``)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

[[RECORD: equivalence self-test against 1.1 sources]]

The change
----------

[[RECORD: island table of S2]]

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

[[RECORD: timing table of S2]]

Sign-off
--------

[[RECORD: run S3]]
