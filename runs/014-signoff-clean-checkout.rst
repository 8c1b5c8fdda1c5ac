Whole sign-off from a clean checkout
====================================

Run: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` on a fresh clone
of commit 154427f with an empty build folder (run F12). The flow took about
5 minutes to GDS (synthesis 25 s, placement 25 s, clock trees 62 s, global
route 21 s, detailed route 72 s, final 17 s), the hand-off views under a
minute, and the sign-off run 73 minutes.

The routed DEF equals the one that the working build gave for the same
commit, and sign-off's rebuilt check found the committed views equal to the
new ones, so the flow repeats exactly at 8 threads.

Lines of the run::

   PASS  size         2 of 2 items passed, 45 s
   PASS  slack        45 of 45 items passed, 1201 s
   PASS  ir           2 of 2 items passed, 2557 s
   PASS  clocks       40 of 40 items passed, 3141 s
   PASS  gatesim      24 of 24 items passed, 3696 s
   PASS  drc          3 of 3 items passed, 4051 s
   PASS  mutants      2 of 2 items passed, 4392 s
   SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record

   drop/VDD: 1.361 % (at most 2.5), 9.53 mV at u_analysis.g_hist[2].u_histogram.g_copy[2].u_counter.u_ram.u_macro
   drop/VSS: 1.4453 % (at most 2.5), 10.1 mV at u_front.g_lane[1].u_deskew.u_ram.u_macro
   slew/func/TT: 28.504 ps (at most 60); 0 of 16359 pins over
   cells: 72610 cells (at most 75000), buffers and ties aside; 50000 planned

The project's own checks then passed: floorplan and scan targets, clock
insertion and skew at both corners, Gray buses, SLVT share, the scan shift
through all eight chains and the four-state reset run, each with its
self-test.

==========================  ===============  ===============
Item                        F7               F12
==========================  ===============  ===============
Verdict                     FAIL, 23 passed  PASS, 29 passed
Logic cells                 78,316           72,610
Setup slack (ps)            +38.1            +32.9
Hold slack (ps)             +12.8            +14.1
IR drop VDD / VSS           4.24% / 4.45%    1.36% / 1.45%
Clock-pin slew at TT (ps)   110.6            28.5
DRC faults (judged rules)   890              0
Gate-level runs             2 items fail     24 of 24 pass
core_clk insertion / skew   283.4 / 55.8     300.0 / 71.0
Power (mW)                  161.5            161.6
Die (um)                    356.29 x 101.79  351.54 x 100.44
==========================  ===============  ===============

Not judged by the run: global-route overflow (95 edges over the adjusted
capacity, see the record on it) and the early-against-late reading of the
core_clk skew. The deck ran on 80 of the die's 396 windows, as sign-off
samples them.
