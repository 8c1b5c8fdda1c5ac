Global-route overflow at its causes
===================================

Runs: ``make groute`` at 8 threads on the synthesis of F12, first F12 itself
and then trials G1 to G16, each judged at global route with ``make
check-floorplan`` where noted. G3 was then taken through ``make gds``,
``make check-clocks check-gray check-vt`` and ``signoff run --only
slack,electrical,clocks,routing``. Every trial repeats exactly at 8 threads;
F12 gave its 108 / 95 edges again.

We read each overflowing gcell of the congestion report with the nets that
cross it, sorted the nets by the units they connect (registers by name, gates
by the units of the cells around them), and counted the horizontal guide
segments that cross a few vertical lines through the hot spots. Three causes
came out of F12, and one supposed cause did not.

The clock trunk is not one. None of the 83 overflowing gcells of F12 carries
a trunk net, the trunk takes 0.8% of the M6 tracks over the tag RAM row, and
the clock nets together take 3 to 4% of the horizontal tracks in the centre.

Lane 1's deskew RAM stood over histogram 0's copy 3, so the column from x
111.4 to 115.8 um had M6 alone for 62 of its 98 um. The same held for lanes 0
and 2. Lane 1's logic also sat 50 to 90 um west of its pins, while the RAM's
pins face east, so its data went west and came back over its own RAM and
filled the band above it (118 of 264 tracks there on G4). The register file's
and the trigger's wires to the centre then had only M6 over the RAM.

In the centre every channel between the tag RAMs opens at the top of the row,
and on G7 the band just above the row (y 58.5 to 66 um) ran at 80 to 100%
along the whole row, while y 80 to 100 um stayed at 30 to 60%. The channels
were full of the histograms' input registers and mappers (1,087 cells of
histogram 2 in the middle channel alone on G3), whose wires turn west along
the top of the row. The lanes' read data ran along the same edge to the row
buffer, which the placer put east of the tag RAMs at x 205 to 270 um. On G7
these 128 nets made 69 of the 226 to 256 segments in that band, and the
ring's pass-through another 23 to 61.

G3 places each deskew RAM in the free column between histogram RAMs nearest
its old place, still outboard of its lane. That removed the stacked columns
and took F12's 95 edges to 76, with the floorplan check passing. A cell-free
strip 5 um high above the tag row (G4) halved that again, and fencing lane 1
in front of its RAM's pins during global placement (G7) reached 28. Both fail
the floorplan check, because the centre of the cells on slot 2's tag RAM then
lies 0.3 to 2.0 um east of the RAM's centre, away from its pins. Those pins
face west, but the matcher lies far to the east, so that centre stays within
about 2 um of the RAM's centre in every trial, F12 included. Lane 1's fence
gained little without the strip (G10), and every other fence that the trials
tried (the output stage, the histograms, the trigger, all four lanes, the tag
RAMs' cells in their channels) raised the count.

=====  ===================================================  ==========  ==========  =====  ==========
Run    Change (G4 on includes G3)                           Edges       Tightest    Setup  Floorplan
                                                            first /     area        (ps)   check
                                                            after
                                                            repair
=====  ===================================================  ==========  ==========  =====  ==========
F12    as built                                             108 / 95    99%         +29.2  pass
G1     output stage fenced over the tag RAMs                116 / 106   99%         +25.7  --
G2     G1, each histogram fenced over its cluster           322 / 246   100%        +14.9  --
G3     deskew RAMs in free columns                          109 / 76    97%         +29.7  pass
G4     strip above the tag row                              47 / 37     97%         +29.2  fail
G5     G4, output stage fenced                              77 / 76     97%         +19.5  --
G6     G4, trigger fenced west of the tag RAMs              91 / 80     99%         +18.1  --
G7     G4, lane 1 fenced in front of its RAM                31 / 28     97%         +20.3  fail
G8     G7 with all four lanes fenced                        125 / 90    98%         +17.0  --
G9     G7, each tag RAM's cells fenced in its channel       533 / 494   102%        +24.1  fail
G10    G3, lane 1 fenced                                    87 / 74     99%         +14.4  pass
G12    strips above each tag RAM only, lane 1 fenced        101 / 60    100%        +18.8  fail
G13    G12, lane 2 fenced as well                           55 / 39     99%         +17.4  fail
G14    strips above each tag RAM only                       83 / 58     101%        +18.4  fail
G15    G4, middle channel fenced for the inner RAMs' cells  126 / 126   99%         -1.8   pass
G16    strip above the west half of the row only            103 / 79    98%         +17.8  pass
=====  ===================================================  ==========  ==========  =====  ==========

Setup is core_clk's after the repair on global routes, and hold stayed at
+14.6 ps or more in every trial. A fence holds a unit's cells in a box during
global placement only. G11, the strip as a partial blockage, stopped in
placement, because taps stand under it. A dash means the check was not run.

Lines of G3::

   [INFO GRT-9010] 109 gcell edges exceed the adjusted capacity by 109 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (164.2, 52.4) (166.4, 54.7) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 76 gcell edges exceed the adjusted capacity by 77 tracks; all have free tracks.
   PASS core_clk insertion 308.9 ps (limit 350) at u_analysis.u_regs.g_trigger_word[4].u_threshold.value[7]$_SDFF_PP0_/CLK
   PASS core_clk skew 79.9 ps (limit 80) from u_analysis.u_regs.g_hist_word[2].u_bin_select.value[4]$_SDFF_PP0_/CLK

G3 routed with no violations, and its final timing on extracted wires gave
core_clk +32.4 ps setup and +12.1 ps hold. The core_clk insertion and skew at
SS rose from 300.0 / 71.0 to 308.9 / 79.9 ps, which leaves 0.1 ps against
the specification's 80. The Gray buses (118.5 ps delay, 11.3 ps skew at
worst) and the SLVT share (7.5%) passed. The sign-off slice on G3 passed
slack 45 of 45, electrical 13 of 13, routing 6 of 6 and clocks 40 of 40,
with 36.9 ps of setup slack and 11.4 ps of hold slack at the least (43
minutes at -j 3).

The rule of no overflow before detailed routing is still not met. The
trials show that the count moves by 20 to 30 edges with small changes of the
placement, and so does the orientation check of slot 2's tag RAM. What is
left is the band along the top of the tag row, where the histograms' mappers
and the row buffer's read data meet, and lane 1's deskew RAM. The IR drop
with the deskew RAMs in their new columns (F12's worst VSS drop sat at lane
1's deskew RAM), the rest of the sign-off, the scan and reset checks and the
checks' self-tests were not run on G3.

G3 on the new clock trees
-------------------------

The clock tree record that followed (gates grouped by location, delay stages
on early branches) was built on F12's placement and gave 101 / 80 edges at
global route with core_clk skew 46.6 ps. G3 together with it gave 114 / 98
edges (after repair: 95 gcells at x 100 to 220 um, y 40 to 80 um, the band
above the tag row and lane 1's RAM), core_clk setup +38.1 ps and hold +13.9
ps in the flow's final report, and 51.3 ps of skew at SS. Judged at global
route, G3 no longer helps on the new trees, so it was not kept. It also left
the IR drop at the moved RAMs unchecked. The release layout is F12's
floorplan and placement with the new trees (run F13).

The best count that passes the floorplan check is therefore G3's 76 edges on
F12's trees, and the lowest seen at all is G7's 28, which fails it. Zero
overflow needs the band along the top of the tag row cleared (the strip of
G4) with slot 2's matcher cells kept on its tag RAM's pin side, which in turn
probably needs that matcher placed in the middle channel; that was not
tried.
