Weak cells on long wires after placement
========================================

Run: ``make place`` at commit f0b28d2, then with the fix, 8 threads.

Synthesis bars the smallest cells (``xp`` drive strengths), but placement did
not, and its timing-driven passes had put 16,929 of them into the netlist
(9,318 INVxp33 alone). The worst path of run 6 in the previous record was such
an inverter driving a long wire. Placement now bars the same cells as synthesis
and runs a setup repair on placement parasitics before the clock tree.

===================  ===========  ==========  ==========================
Run                  core WNS     core TNS    SLVT share of cells
===================  ===========  ==========  ==========================
before               -90.3 ps     (40 paths)  7.5%
with the fix         +5.6 ps      0           7.9%
later RTL (1384407)  +44.9 ps     0           5.9%
===================  ===========  ==========  ==========================

The lane clocks keep over 700 ps and ring_clk over 3 ns. The placed netlist is
proved equal to the RTL. Clocks are still ideal here, so these figures leave
out skew and the tree's own delay.
