Clock trees
===========

Runs C1 to C5 and F5 to F7 of ``make cts`` and later stages, 8 threads.

The first designed tree (C1) gave core_clk arrivals of 232 to 431 ps at SS,
a skew of 199 ps against the specification's 80. Every clock gate sat at the
bottom of its column's tree and its own branch added about 100 ps. Moving each
gate up to its column's tap (C2) gave 225 to 354 ps. The late end was then the
histogram RAM leaves, where one buffer drove two RAM clock pins and the 64
forward flops. Balancing the columns with extra trunk stages (C4) and driving
each RAM leaf from the tree level that lands it at the median register arrival
(C5) brought the tree within the target.

=====  ===========================  ==========  ================================
Run    core_clk arrivals, SS (ps)   skew (ps)   change
=====  ===========================  ==========  ================================
C1     232 to 431                   199         trunk, gates at column leaves
C2     225 to 354                   129         gates at their tap, RAM leaves
C4     214 to 302                   88          columns balanced
C5     240.4 to 319.2               78.8        RAM leaves at the median level
F5     254.6 to 342.6               88.1        after routing, extracted
F7     246.6 to 308.5               61.9        after routing, extracted
=====  ===========================  ==========  ================================

Three further balancing attempts (F6) made the skew worse and were reverted.
The figures are late arrivals against late arrivals. Read as the tool's own
table, the earliest arrival with the early derate against the latest with the
late derate, core_clk at F7 spans 208.7 to 308.5 ps (99.8 ps) at SS. The own
check ``make check-clocks`` judges the tree without derates, because the 5%
OCV is a margin that setup and hold checks already add; that choice is open
to review.

The lane trees stay local to their pins (skew 13.5 to 47.4 ps, insertion at
most 214.2 ps at F7). Hold repair adds about 7,000 buffers, mostly on RAM
inputs, which need 50 ps of hold at every corner.
