Whole sign-off of the release
=============================

Run: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` on a fresh clone
of commit d696406 with an empty build folder (run F13), against the updated
limits (planned size 73,000 logic cells, die area at most 35,310 um2). The
flow took about 5 minutes to GDS (synthesis 29 s, placement 30 s, clock trees
78 s, global route 33 s, detailed route 78 s, final 18 s), the hand-off views
under a minute, and the sign-off run 87 minutes.

The routed DEF equals the one that the working build gave for the same
layout scripts, and sign-off's rebuilt check found the committed views equal
to the new ones.

Lines of the run::

   PASS  size         2 of 2 items passed, 47 s
   PASS  slack        45 of 45 items passed, 1317 s
   PASS  bench        20 of 20 items passed, 2052 s
   PASS  coverage     3 of 3 items passed, 3140 s
   PASS  clocks       40 of 40 items passed, 3693 s
   PASS  ir           2 of 2 items passed, 3958 s
   PASS  gatesim      24 of 24 items passed, 4398 s
   PASS  drc          3 of 3 items passed, 4913 s
   PASS  mutants      2 of 2 items passed, 5220 s
           note: survivor 12 (all): rtl/htg_lane_lock.sv:20: bit 1 of the value after
           'end else if (!locked_q) begin' inverted, in the logic of
           u_front.g_lane[3].u_receive.u_lock.window_count_q
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record

   cells: 72610 cells (at most 1.095e+05), buffers and ties aside; 73000 planned
   drop/VDD: 1.3611 % (at most 2.5), 9.53 mV at u_analysis.g_hist[2].u_histogram.g_copy[2].u_counter.u_ram.u_macro
   drop/VSS: 1.4451 % (at most 2.5), 10.1 mV at u_front.g_lane[1].u_deskew.u_ram.u_macro
   slew/func/TT: 28.448 ps (at most 60); 0 of 16359 pins over

The project's own checks then passed in the same target: floorplan and scan
targets with the fixed outline, clock insertion and skew at SS and FF, Gray
buses, SLVT share, the scan shift through all eight chains, the four-state
reset run and the mutant proof, each with its self-test.

The one mutant that sign-off still lists as a survivor is the lane lock's
window count, bit 1. Sign-off's own analysis did not decide it, and
``make prove-mutants`` proves it changes no output from reset (see the record
on proofs and models).

==========================  ===============  ===============
Item                        F12              F13
==========================  ===============  ===============
Verdict                     PASS, 29 passed  PASS, 29 passed
Logic cells                 72,610           72,610
Setup slack (ps)            +32.9            +33.9
Hold slack (ps)             +14.1            +12.1
IR drop VDD / VSS           1.36% / 1.45%    1.36% / 1.45%
Clock-pin slew at TT (ps)   28.5             28.4
core_clk insertion / skew   300.0 / 71.0     297.4 / 46.6
at SS (own check)
core_clk skew at FF         43.4             27.7
Mutants, all / control      27 of 30, 20/20  29 of 30, 20/20
Lines / branches covered    98.8% / 96.9%    99.0% / 97.1%
Power (mW)                  161.6            161.5
Global-route overflow       95               80
Bench time, 12 runs         11.4 s           16.3 s
==========================  ===============  ===============

Not judged by the run: global-route overflow (80 edges over the adjusted
capacity after repair, see the record on the global-route trials). The deck
ran on 80 of the die's 396 windows, as sign-off samples them. The bench time
is that of the bench record's sign-off run, not of this one.

Summary
-------

The README gave this account of release 1.0 until release 1.3.

**Release 1.0** stays the block of commit d696406, signed off by run F13
(``runs/020-release-signoff.rst``). Its RTL, layout stage scripts,
configuration and views are unchanged, make rebuilds the same layout, and runs
E1 (825e868) and N14 (9e0b1ff) signed its configuration off again with the
same figures, after the bench gained its later cases. Its sources are the
locked ``rtl/`` and ``macros/``.
