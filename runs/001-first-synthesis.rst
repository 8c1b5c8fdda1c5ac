First synthesis and the histogram count
=======================================

Run: ``make place`` at commit 9703f69 (front end and analysis half complete),
slow corner, 8 threads.

The first synthesis of the whole block gave 76,918 cells, 15,090 of them
registers, against the plan's estimate of about 38,000. The register count is
close to the plan's 14,000 scan flops. The logic is not: every ASAP7 flop has
only an inverted output, so each register costs an inverter, and every register
with an enable costs a mux cell (about 9,100 AO32 cells), because the library's
flops have no enable pin.

We synthesized the analysis half alone at each allowed histogram count.

============  ======================  =========  ====================
HISTOGRAMS    analysis half, cells    SRAMs      whole block, cells
============  ======================  =========  ====================
2             51,317                  16         about 66,000
3             62,618                  20         about 77,000
4             72,128                  24         about 87,000
============  ======================  =========  ====================

The front end (14,500 cells), the matchers (about 22,900), the triggers (5,700)
and the register file (3,700) do not depend on the count, so no allowed value
comes near 50,000 placed instances. We keep ``HISTOGRAMS`` at 3, the planned
value and the only one that gives 20 SRAMs. A lower count would cut function to
meet a number. The cell count stays an open item against the specification's
planned size (see the README).

Placed at this commit: 88,702 instances (82,370 cells, 6,312 taps, 20 RAMs),
outline 350.6 x 100.2 um, 52.35% utilization. Setup at SS with 5% OCV and
ideal clocks: core_clk WNS -32.1 ps, TNS -118.5 ps, 8 endpoints; the lane and
ring clocks had over 700 ps of slack.
