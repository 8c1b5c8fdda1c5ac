The first whole sign-off run
============================

Runs: ``signoff run signoff/mapusa_htg.toml`` on a copy of run F1's layout
(``-D flow=``, stopped after 45 minutes), then on run F7 at commit 9cd3184
(``-j 3``, into ``build/signoff/mapusa_htg``).

The run on F1 found four things that the flow's own reports had not shown.

* Crossings: sign-off's reset check saw core_rst_n reach about 4,000 flops and
  a clock-gate enable in functional mode. Synthesis had built each reset
  synchronizer's test bypass as one OA222 cell with a consensus term, through
  which the raw port stayed connected although test_mode = 0 makes it
  irrelevant. The bypass is now an inverter and an AND-OR cell kept as
  instantiated. One reply crossing of the ring bridge was also listed under
  the wrong register.
* Timing in shift mode: removal misses of up to 77 ps on the reset
  synchronizers and hold misses of up to 82 ps on scan_en, because hold had
  been repaired in functional mode only. The flow now repairs hold in shift
  mode too, after routing.
* Electrical: five ports met logic with no buffer, and ten pins were over the
  0.32 ns slew limit after the shift-mode repair. Placement now buffers the
  ports, and the shift repair also repairs slew.
* IR drop: 4.70% on VDD and 4.34% on VSS against 2.5%.

Results on F7, the layout the README's figures come from::

   FAIL  size         cells: 78316 cells (at most 75000), buffers and ties aside; 50000 planned
   PASS  crossings    12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   FAIL  ir           drop/VDD: 4.2367 % (at most 2.5), 29.7 mV at u_front.g_lane[2].u_deskew.u_ram.u_macro
                      drop/VSS: 4.453 % (at most 2.5), 31.2 mV at _087127_ (48.87, 29.97)
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  clocks       slew/func/TT: 110.59 ps (at most 60) at a histogram RAM leaf; 748 of 16359 pins over
   PASS  sdc          27 of 27 items passed
   FAIL  gatesim      synth/test=histogram: fails from seed1, ones: ERROR: 22112.997 ns read of 10d gave opcode 14
                      final/test=histogram: fails from seed1, seed2, ones
   FAIL  drc          rule/M7.W.2: 74 of 'Max. horizontal width of M7 : 640nm'
                      rule/V6.S.1-2-3: 816 of 'Min. spacing between V6 : 45nm'

==================  =================  =================
Item                F1                 F7
==================  =================  =================
crossings           8 of 12            12 of 12
slack               39 of 45           45 of 45
electrical          10 of 13           13 of 13
IR drop, VDD        4.70%              4.24%
IR drop, VSS        4.34%              4.45%
==================  =================  =================

The IR drop is the first grid's: the block is fed over 16 M9 pin shapes and
the RAMs' own grids stop at M5, so the RAM columns draw their current through
few vias. The clock-pin slew limit at TT (60 ps on ASAP7) is missed on the RAM
leaves, where one buffer drives both clock pins of a RAM and its copy's 64
forward flops. Neither has had a second attempt yet. The size miss is the
cell count discussed in the first record.

The gate-level runs of the histogram test fail from some random start states
and from all ones, on the synthesized and the routed netlist alike: a ring
reply carries opcode 14, a write is answered busy, and a bin later reads 208
against the model's 107. The RTL passes with the bench's default seed,
and the netlists are proved equal to the RTL. The gate-level runs also reseed
the bench's random stimulus, so the cause is either a stimulus that the RTL
run never drew or state that the reset does not clear; it is not yet
diagnosed. A first probe after the run: the RTL bench of the histogram run
from a random start passes at Verilator seeds 1, 2 and 7 but fails at seed 5,
where a beat is taken at 0.19 ns, before the core reset has acted, and the
scoreboard then runs one row off. So the bench judges the record port before
the reset has acted, which the gate-level runs also expose; whether that
explains the netlist failures at 22 us was not checked. The DRC faults are in the power grid's M6 to M7
via arrays and M7 straps, and go with the grid's redesign for the IR drop.

The whole run on F7 ended::

   SIGNOFF FAIL mapusa_htg (not signed off): 23 passed; failed: gatesim, size, ir, drc, clocks, record

Mutants (on this run too) and goals passed. The record check failed only
because runs/signoff.csv was not yet recorded; the next whole run records it. The power figure rests on the RAMs' Liberty and
the specification's macro power, so power and IR drop are estimates.
