Release 1.4: three rules mended and laid out again (runs B1, B2, L1 to L6, T1)
==============================================================================

Release 1.3 broke three rules of the interface in directed tests at its
ports: a TRIG_CONFIG_T write at the end of a visit let the trigger pulse for
a visit, a start in beat 0 of the row whose aging step closes its tag was not
counted in STALE_S, and the blocks sampled at the two lane edges before a lane
reset ended counted towards block lock. Release 1.4 is release 1.3's sources
with ``eco/release-1.4.patch``, laid out again from synthesis on release 1.2's
floorplan. The function is in the specification's section Release 1.4.

The fixes
---------

The trigger's configuration word and its write pulse come from one register
write and arrive in the same cycle. ``update_q`` is decided in a visit's end
cycle, so a write that takes effect in the next cycle met an update that was
already decided on the old word, and the pin took the old result while the
``active`` gate already saw the new condition. The pin now takes a result
only in a cycle without a write of its configuration, and ``primed_q`` is
cleared by the write as before. The other paths from a write to the pin were
read: a write in the end cycle itself, or in the start cycle of a visit,
already waits for the next whole visit.

``age_step`` comes with a row's second beat, one cycle after a start in the
first beat has written the current epoch into ``start_epoch_q[tag]``. The
step's stale test then saw the new start's epoch, and the old start's stale
close was lost. A beat-0 start on an open tag that is due at the next step
now sets ``restart_stale_q``, and when the row's step comes with the next
beat, the popcount adds one tag (``closed_extra``). The restarted tag holds
the new epoch, so it is not also counted as due. A first form of the fix
kept the tag's number and ORed a decoded mask into the popcount. It made the
matchers' regions taller, and placement stopped where matcher 1's region met
lane 2's. The count needs no tag number, so the flag alone went in.

The lane's pin and header registers have no reset, and the lock counted
``header_good_q`` from its first edge out of reset, which held the block
sampled at E1. ``pin_sampled_q``, cleared by the lane reset, now follows each
block from the pins, and ``header_good_q`` is 0 for blocks sampled before the
reset ended, which the unlocked lane treats as no good header.

The bench
---------

Each fault has its checks in the bench of release 1.4, written from the
interface and the faults' inputs. Sign-off runs at most twelve bench runs, so
the checks are second parts of the histogram, matcher and lock runs, after
``restart_bench()`` and a new bring-up, and also run alone as
``+test=trigger_config``, ``stale_restart`` and ``lane_reset_lock``. The
reference matcher counted STALE as release 1.3 does, and now follows the
interface's rule.

Run B1 is sign-off's design and bench groups on the 1.4 sources (20 of 20
bench items). Run B2 is the same bench on release 1.3's RTL (``make
release14-bench-self-test``), which fails the three runs and no other::

   FAIL  bench        17 of 20 items passed, 257 s
           fail run/test=histogram: BENCH FAIL, after: ERROR: 92200.997 ns TRIG_CONFIG_6 write taking effect in the cycle that ends at the trigger update at cycle 77295, from range 0 to 255 to bin 50 (both over threshold 0): trigger 6 reads 1 at cycle 77295
           fail run/test=matcher: BENCH FAIL, after: ERROR: 21336.997 ns start of tag 33 in slot 0, beat 0, of the row whose aging step closes it: STALE_0 grew by 0; the start it replaces is closed as stale, 1 expected
           fail run/test=lock: BENCH FAIL, after: ERROR: 7704.997 ns rx_rst_n0 raised mid-cycle, bad header on the block sampled at edge E65 after it: BAD_HEADERS_0 grew by 1, expected 0

On 1.3 the histogram run fails the six placed writes (three from off and
three between true ranges), the matcher run the four beat-0 starts, and the
lock run the bad header at E65 and E66 on each lane. The writes placed one
cycle earlier and later, the beat-1 starts and the bad header at E67 pass
there, as the faults predict. Outside sign-off, before the empty-range check
below was added, the three parts alone passed on 1.4 in Verilator at 0.9411,
0.9 and 0.85 ns with seeds 1 to 8 and at 0.8889 ns with seed 1, and the
trigger part passed on 1.4 and failed on 1.3 in the simulator over 13 periods
and 5 seeds.

A first merge, without ``restart_bench()``, failed on 1.4: the matcher run's
stall pattern and the lock run's header script carried over into the second
parts, which then saw no rows or put the bad header on a fill block.

A condition-2 trigger with bin_lo above bin_hi keeps a set pin until the end
of the first whole visit after its write, in 1.3 and 1.4, while the interface
said that such a trigger "is always 0". A version of 1.4 that dropped the pin
at once, as an off trigger does, was laid out (L6 below) and missed the
floorplan rule at matcher 1's tag RAM. The interface now says that the range
gives 0 after every visit and that its write holds the pin like any other,
and the histogram run checks that.

Layouts
-------

Every trial ran the release 1.2 flow on the 1.4 netlist, with eight threads.
Overflow is the flow's count of global-route edges over the adjusted
capacity, first and after repair (L1's log was overwritten; its congestion
report listed 80 and 60 edges). The floorplan check is ``make
check-floorplan``.

=====  =========================================  ==========  ==========  =============  ===========================================
Run    Regions added to release 1.2's             Place (ps)  Groute      Overflow       Floorplan check
=====  =========================================  ==========  ==========  =============  ===========================================
L1     none                                       +40.2       +26.7       (80 / 60)      lane 2's deskew RAM's cells 4.1 um behind
                                                                                         it; histogram 0 copy 3's loop 0.9 um
                                                                                         behind its RAM's centre line
L2     row buffer between the deskew RAMs of      +47.0       +19.0       68 / 56        histogram 1 copy 0: RAM's cells 1.1 um
       lanes 2 and 3                                                                     behind, loop 0.1 um behind
L3     L2, and each increment loop with its       +51.7       +17.8       215 / 212      passes
       gates in its half of the pair's channel
L4     L2, and each pair's two loops with their   +32.3       +24.8       188 / 131      not run
       gates in the pair's whole channel
L5     L2, and each pair's loop registers alone   +32.2       +18.6       335 / 200      histogram 0 copy 0's RAM's cells 3.5 um
       over the channel's height                                                         behind
L6     L3, on the netlist whose empty range       +35.4       +20.2       317 / 281      matcher 1's tag RAM's cells 2.5 um behind
       dropped the pin at once
=====  =========================================  ==========  ==========  =============  ===========================================

L1 came out of global placement with the row buffer 14 um further west than
in release 1.2, behind lane 2's deskew RAM, whose pins face east towards
lane 3's RAM. L2 holds the row buffer in that channel, as the specification's
floorplan intends. In L2 the upper half of histogram 1 copy 0's forward
register stood above its RAM and east of its centre. L3 holds each loop in
its half of the channel at its RAM's pins, and is the layout kept: its
loops lie at medians of 13.4 to 14.9 um from their pin edges, against up to
27.8 um in L1. Its global route overflows on twice as many edges as release
1.2's (107 / 75). The rest of histograms 0 and 2, pushed out of the channels,
spread north between the deskew RAMs of lanes 0 and 1 (see the picture), and
73 of the 200 congested edges of its first global route lie in one 25 um
square between lane 1's deskew RAM and tag 0. Detailed routing ends with no
violation. L2 has the least overflow of all, but misses the floorplan rule.
L3's final flow timing is core_clk +27.5 ps and hold +11.6 ps, with 0 router
violations, and run T1 repeated it exactly from a clean checkout.

Views and constraints
---------------------

With the timer's clear arcs enabled, a test session on release 1.2's final
database traced core_rst_n through the core reset synchronizer's RESETN to
QN, the bypass gate and the reset tree to record_valid (367.5 ps on placed
wires), and the written model gained one arc, a positive-unate combinational
fall from core_rst_n to record_valid. No other arc changed. Release 1.4's
views are written so, and the flat clock-to-output comparison skips the
unclocked path. The view check fails on release 1.3's slow view, which lacks
the arc.

The shift mode's constraints keep their bounds and exceptions, and now give
the reason that holds: each capture pulses one domain alone, as the
integration notes ask of the patterns.

Sign-off, run T1
----------------

T1 is ``make signoff SIGNOFF_ARGS=--record`` as one call on a clean clone of
commit e8fef45, with the own checks and proof of 1.4 beside the run. Its
builds (synthesis, layout, views and picture, about 15 minutes) gave a final
DEF equal to L3's. The own checks and the proof passed (EQUIVALENT in 31.6 s;
core_clk 284.3 / 56.2 ps at SS and 182.7 / 37.0 ps at FF; worst Gray bus
119.3 ps, skew 16.1 ps; SLVT 7.45%; utilization 52.5%; scan chains of 871
(x4), 329 and 4,186 (x3) flops; 840 spare cells, 1.03% of 81,939 logic
cells; the bench of 1.4 on 1.3's RTL failing as above). CI passed on a
clean clone of the same commit in 1,137 s beside T1, at a peak of 13.2 GiB.

T1 ended with SIGNOFF PASS, 29 passed, in 9,966 s (2 h 46 min), at a peak
of 18.5 GiB, and its figures are in ``signoff.csv``::

   PASS  bench        20 of 20 items passed, 3720 s
   PASS  slack        45 of 45 items passed, 4062 s
   PASS  gatesim      24 of 24 items passed, 8215 s
   PASS  drc          3 of 3 items passed, 8558 s
   PASS  mutants      2 of 2 items passed, 9009 s
           note: survivor 12 (all): ...htg_lane_lock.sv:20: bit 1 of the value after 'end else if (!locked_q) begin' inverted, in the logic of u_front.g_lane[3].u_receive.u_lock.window_count_q
   figures: ... synth_cells=74216 ... wire_length_um=8.2583e+05 power_mw=161.96 period_ns=0.9411 setup_slack_ns=0.037161 hold_slack_ns=0.011986 ...
   SIGNOFF PASS mapusa_htg_release14: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutant draw leaves the one survivor of releases 1.0 and 1.3, which ``make
prove-mutants`` proves harmless. IR drop is 1.36% on VDD and 1.30% on VSS.

============================ ================ ================
Figure                       Release 1.3      Release 1.4
============================ ================ ================
Setup, sign-off, SS          +31.6 ps         +37.2 ps
Hold, sign-off, FF           +12.6 ps         +12.0 ps
Cells in synthesis           72,960           74,216
Wire length                  747,161 um       825,828 um
Power on the workload, TT    161.7 mW         162.0 mW
core_clk, SS, insertion/skew 304.3 / 67.7 ps  284.3 / 56.2 ps
Worst Gray bus, delay / skew 189.3 / 71.8 ps  119.3 / 16.1 ps
Global route, first / after  1.2's kept       215 / 212 edges
============================ ================ ================

Not run or open
---------------

Release 1.3's ECO scripts stay in the tree and are run by ``make
signoff-1.3`` and ``signoff-1.1``, outside ``make signoff`` and CI. They last
ran at commit 4198057 (K7, release 1.3) and a9eb9fd (S4, release 1.1). The
bench does not run condition 1 after a write, a change of the selected
histogram, a TRIG_THRESHOLD write in the same cycle, a start and an end of
one tag in the step's row, two restarts in one row, a step caused by a
TIMESTAMP preset, or a lane reset port rising close to an edge. The trigger
part infers the cycle in which a write takes effect from the phase that its
off writes measure, which holds in a simulator without metastability. In the
simulator, not in Verilator, the test_mode run fails on releases 1.3 and 1.4
alike (HIST_CONFIG after core reset in test mode reads 00000023); sign-off
runs the bench in Verilator, where it passes, and the difference was not
traced.
