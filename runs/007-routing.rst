Detailed routing at the RAM pins
================================

Runs R1 to R4 and F1 to F7 of ``make route`` and ``make final``.

The first detailed route (R1) left 1,685 violations after five rounds, nearly
all on M4 at the pin edges of five histogram RAMs. The RAM pins are a
0.024 um column at the macro's edge. The five failing RAMs had that column
within 0.018 um of an M5 track, and the fifteen clean ones had it further off,
because each RAM's x position came from snapping to the 0.054 um site grid.
The floorplan now places each RAM with its pin column centred between two M5
tracks. R4 then routed signals on M2 to M7 and left M1 to the cells' pins.

=====  ====================  ======================================
Run    violations            change
=====  ====================  ======================================
R1     1,685                 none
R2     4                     pin columns between M5 tracks
R4     3, then 0             signals from M2, faulty net rerouted
F7     1, then 0             final flow
=====  ====================  ======================================

Detailed routing is not repeatable on this machine: one database gave 4, 1
and 8 first-pass violations in three runs. The flow therefore routes the
faulty nets again after the first pass. Global route still reports 176 gcell
edges over the adjusted capacity by one or two tracks, all with free tracks,
which is not the zero overflow asked for.

The first extracted timing (trial on R3) showed hold misses of up to 35.4 ps
that the clock estimates after the tree had hidden, so hold is now repaired
on extracted wires after routing, in both modes. Sign-off's timing groups on
F5's layout then still found shift removal misses of 75.6 ps on the reset
synchronizers and five ports without a buffer; F6 and F7 buffer the ports and
repair hold in shift mode too.

=================================  =========  =========
F7, extracted, worst of SS and FF  setup      hold
=================================  =========  =========
core_clk                           +30.1 ps   +15.0 ps
rx_clk0 to rx_clk3                 +665 ps    +16.5 ps
ring_clk                           +3273 ps   +18.9 ps
=================================  =========  =========

``signoff run --only slack,electrical`` on F7: slack 45 of 45 items and
electrical 13 of 13 passed, least setup slack 38.1 ps and least hold slack
12.8 ps over both modes at SS, TT and FF. Paths through the RAMs rest on
their typical views and are estimates.
