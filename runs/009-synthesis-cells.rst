Synthesis cell count
====================

Runs: synthesis trials on the frozen RTL (commit 44e1334 sources), each
counted by ``signoff run --only size`` or by the same rule by hand (every cell
but buffers, ties, fill, taps and macros), then run F8 at commit 0e2e58f.

Run F7's netlist held 78,316 logic cells against the 75,000 that the planned
50,000 allows. The first record had already shown that no allowed histogram
count reaches 50,000, so the miss had to come from synthesis or stay open.

Two causes were found in the synthesis log and the timing estimate.

* Synthesis built the reset synchronizer once for all its 16 places, because
  we kept its borders with their ports. That shared build had no context, so
  its output was taken to arrive 816 to 1,067 ps into the cycle, and every
  synchronous reset path looked about 414 ps late. Synthesis then spent area
  on all of them. Built in place, the synchronizers keep their borders and
  their bypass cells, and the estimate meets the clock.
* At high effort the mapper found about 4,600 fewer cells for the same logic.

Attempts that did not help:

* Inverters behind the flops. 8,544 flops already feed logic from QN
  directly. Another 1,134 inverters only copy one flop into another flop's D,
  which the kept register polarity needs with QN-only flops. No setting
  removes more.
* Clock-gate inference. It refused every register, because our crossing
  exceptions are written from the registers of one clock, so every register
  counts as covered by an exception. Written clock to clock in a trial copy,
  it made 349 gates of 4 to 6 flops each and saved only 150 cells more, for
  349 more branches in the clock tree. Not taken.
* Area goal, maximum effort and pricing settings gave the same count or more.

==========================================  ============  ==========  ===========
Attempt                                     Logic cells   Area (um2)  Est. slack
==========================================  ============  ==========  ===========
F7 script                                   78,316        16,734      -414 ps
reset synchronizers in place                77,226        16,497      +3 ps
high effort, synchronizers shared           about 74,425  16,357      -425 ps
in place and high effort (kept)             72,610        16,211      0 ps
in place, maximum effort                    about 72,330  16,185      +1 ps
in place, clock gates inferred              about 72,460  16,146      -22 ps
==========================================  ============  ==========  ===========

On the kept netlist, ``signoff run --only size,equiv,rtl`` passed the cell
count (72,610 of 75,000), equiv 6 of 6 and rtl 7 of 7; crossings passed 12 of
12 and slack 45 of 45 (setup +17.5 ps, hold +13.7 ps, against +38.1 and +12.8
on F7). The smaller netlist gives a smaller outline at 52% starting
utilization, 351.54 x 100.44 um in place of 356.29 x 101.79 um.
