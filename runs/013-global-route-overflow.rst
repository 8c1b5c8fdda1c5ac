Global-route overflow
=====================

Runs: global routing of run F9 and of trials on its placement (4 threads,
which reproduce F9 exactly), then F10 to F12 at 8 threads with the clock
trees of the previous record.

F9 ended global routing with 85 gcell edges over the adjusted capacity, all
with free tracks, and the tightest area at 98% of what detailed routing can
fill. Detailed routing was clean. Over a RAM, M1 to M4 are blocked, so M6 is
the only horizontal layer left, and the grid's M6 straps over the RAMs take
about 14% of it. Over lane 1's deskew RAM 330 nets ran on M6 against about 294
adjusted tracks. They came from the register file and the trigger logic on
both sides of the RAM, and from lane 1's own logic, which the placer had put
up to 90 um west of its pins. 151 of the 330 nets have a pin within 10 um
behind the RAM and cannot avoid it. The core clock trunk runs on M6 at double
width and spacing over the tag RAMs, where the second hot spot lies.

============================================================  ==============
Trial                                                         Edges over
                                                              (first/after
                                                              repair)
============================================================  ==============
F9 as built                                                   85 / 84
fence for each lane's named cells                             1,274 / 1,216
same, with the lanes' unnamed gates added by connectivity     433 / 388
routing adjustment of 0.1 on M6 over the RAMs                 1,281 / 1,001
M6 adjustment 0.2 in place of 0.25                            26 / 32
soft blockage behind each deskew RAM                          122 / 110
same, with routability-driven placement                       108 / 94
soft blockages behind, above and below each deskew RAM        98 / 81
same, with routability-driven placement                       152 / 128
same, with the clocks on M4 to M7 in global routing           102 / 93
F10, new clock trees, no blockages                            70 / 68
F11, blockages, M6 straps only over the histogram RAMs        80 / 76
F12, blockages, grid as in F10                                108 / 95
============================================================  ==============

The lower M6 adjustment was rejected because the tightest area then reached
111% of what detailed routing can fill. The fences walled the lanes off from
the centre. Taking the M6 straps off the deskew and tag RAMs did not lower the
count, so the grid stayed as the drop record designed it.

The soft blockages behind, above and below each deskew RAM are kept, in run
F12. With the new clock trees they no longer lower the count (95 edges
against 68 on F10), but detailed routing stays clean, setup is better (+29.5
ps against +16.2 in the flow's report) and the floorplan check passes. On
F10's placement without them, histogram 1 copy 3's RAM had its cells 1.9 um
behind its pin edge, and the check failed.

The rule of no overflow before detailed routing is not met. On F12, 50 of the
95 edges lie in the centre (x 160 to 200 um), where the clock trunk and the
lanes' read data cross the tag RAMs on M6, and 20 over lane 1's deskew RAM;
fixing it needs the trunk off M6 there, the output rows nearer the lanes
whose data they take, or the lanes' logic held under their pins together with
the centre logic. None was tried.
