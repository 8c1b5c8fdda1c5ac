# Mapusa-HTG

| Release | Commit | Sign-off run | Verdict | What it changes | Record |
|---|---|---|---|---|---|
| 1.0 | d696406 | F13, repeated by E1, N14 and S3 | SIGNOFF PASS, 29 passed | the block, from the locked `rtl/` and `macros/` | `runs/020-release-signoff.rst` |
| 1.1 | 825e868 | E1, repeated by S4 on a9eb9fd | SIGNOFF PASS, 30 passed, and 31 passed in release mode on 3cfc3b8 | the ECO of the lane receive path on 1.0's routed database, so that a lane no longer passes on a repeated marker (review finding M5) | `runs/022-release-1.1-eco.rst` |
| 1.2 | 9e0b1ff | N14, repeated by S4 on a9eb9fd | SIGNOFF PASS, 29 passed, and 30 passed in release mode on 6fc6354 | the sources of 1.1 laid out again on a floorplan drawn from the wires between the units, with 840 spare cells | `runs/024-release-1.2.rst` |
| 1.3 | a9eb9fd | S3, and S4 in release mode | SIGNOFF PASS, 30 passed, and 31 passed in release mode on 3cfc3b8 | a metal-only ECO on 1.2's final database in 152 of its spare cells, which counts the block lost in the two-error form as two records in LOST_RECORDS and flags the lane's late rows in LANE_STATUS[19:16] | `runs/025-release-1.3-eco.rst` |
| 1.4 | e8fef45 | T1 | SIGNOFF PASS, 29 passed | the sources of 1.3 with three rules mended (the trigger after a TRIG_CONFIG write at a visit's end, STALE_S for a start in beat 0 of the step's row, block lock after a lane reset), laid out again on 1.2's floorplan; its timing views carry record_valid's fall with core_rst_n | `runs/027-release-1.4.rst` |

Mapusa-HTG is the statistical histogram trigger of one capture port of a
protocol and performance analyzer. It takes four 33 Gb/s 64b/66b SerDes
lanes, each on its own recovered 500 MHz clock, aligns them into one stream of
32-bit event records on a 1.0625 GHz core clock, passes that stream unchanged
to the capture buffer, and builds histograms of the records on the fly. A scan
engine watches the histograms and drives an 8-bit trigger vector, and a
125 MHz register ring configures the block and reads the histograms out. The
block is built flat in ASAP7 as `mapusa_htg`, with three histograms and 20
SRAM macros, in an outline of 351.54 x 100.44 um (35,309 um2) that the
specification's Floorplan section derives from 52% starting utilization.

All five releases have the same pins, pin orders and outline, so each drops
into the chip in place of another. Release 1.0's RTL is locked; releases 1.1
to 1.4 change it only through the patches in `eco/`. Release 1.3 changes no
cell and no base layer of 1.2, and release 1.4 is laid out again from
synthesis on 1.2's floorplan. The current release is 1.4. Its function is
that of 1.3 with three rules of the interface mended (specification, section
Release 1.4), and the count and flag of 1.3 are in the interface's sections
Lane format and Registers.

![Layout of release 1.4, run T1: RAMs, cells by unit, spare cells and pin rows](doc/layout_release14.png)

The picture shows release 1.4 from its final DEF (`make release14-picture`,
`flow/lib/picture.py`). The 20 RAMs are outlined and named (H0 C1 is copy 1
of histogram 0), the standard cells are coloured by unit, and the red squares
mark the 840 spare cells in 40 islands, none of them used. The bars outside
the outline are the pin rows, whose order is in `doc/pin_orders.rst`.
Releases 1.3 and 1.2 are drawn in `doc/layout_release13.png` and
`doc/layout_release12.png`, and releases 1.0 and 1.1, which have another
floorplan, in `doc/layout.png`.

## Targets and results

The figures of release 1.4 come from run T1, `make signoff
SIGNOFF_ARGS=--record` as one call on a clean clone of commit e8fef45:
sign-off items from its whole sign-off run (SIGNOFF PASS, 29 passed), the
rest from the project's own checks in the same target, which all passed. Those of release 1.3 come from run S3 (commit
a9eb9fd), which run K7 repeated on 4198057 with the changed bench. Those of
release 1.2 are in `runs/024-release-1.2.rst`, release 1.1's in
`runs/022-release-1.1-eco.rst` and release 1.0's in
`runs/020-release-signoff.rst`.

| Target (specification) | Limit | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | least slack +37.2 ps | +31.6 ps | sign-off slack |
| Hold, SS, TT and FF, both modes | met | least slack +12.0 ps (FF) | +12.6 ps (FF) | sign-off slack |
| Lane inputs against rx_clk at the pin | 0.1 to 0.9 ns | met | met | sign-off slack |
| Record stream, triggers, ring port budgets | 0.38, 0.47, 4.0 ns | met | met | sign-off slack |
| Every crossing bounded | 0.6 ns | met, 13 of 13 crossing items | met, 13 crossings listed | sign-off crossings, slack |
| core_clk insertion and skew, SS / FF | 350 ps, 80 ps | 284.3 / 56.2 ps; 182.7 / 37.0 ps | 304.3 / 67.7 ps; 196.4 / 44.5 ps | `make check-clocks` |
| rx_clk insertion and skew, SS, worst lane | 350 ps, 80 ps | 178.3 ps, 48.7 ps | 147.3 ps, 57.4 ps | `make check-clocks` |
| Clock-pin slew at TT | 60 ps | met (sign-off clocks, 40 of 40) | 28.0 ps | sign-off clocks |
| Gray buses, delay and bit-to-bit skew | 600 ps, 150 ps | 119.3 ps (write1, bit 3), 16.1 ps (read2) | 189.3 ps, 71.8 ps (write1, bit 2) | `make check-gray` |
| SLVT share of cells | 32% | 7.45% | 6.55% | `make check-vt` |
| Starting utilization | 52% | 52.5% | 51.8% | `make check-floorplan` |
| Outline | 3.5:1, 35,310 um2 at most | 351.54 x 100.44 um, 35,309 um2 | same | `make check-floorplan`, sign-off goals |
| Static IR drop per rail | 2.5% | 1.36% VDD, 1.30% VSS | 1.36% VDD, 1.30% VSS | sign-off ir |
| Signal layers M1 to M7, power on M8 and M9 |  | met | met | sign-off routing |
| Scan shift at 100 MHz through 8 chains |  | met, chains of 871 (x4), 329, 4,186 (x3) flops | met, 870 (x4), 329, 4,181, 4,181, 4,184 | sign-off slack (shift), `make check-scan` |
| No control output unknown after reset |  | met | met | `make check-reset-x` |
| Records per core cycle while a backlog drains | at least 4.0 | 4.000 | 4.000 | bench `+test=workload` |
| Records lost at full rate, 48 blocks of skew, per-lane ppm | 0 | 0 | 0 | bench `+test=workload` |
| Scan revisit interval at full load | at most 2,500 ns | 2,042.2 ns | 2,042.2 ns | bench `+test=workload` |
| Size, as the specification corrected it | 73,000 logic cells planned (1.5 x as the bar) | 74,216 cells in synthesis by sign-off's count (72,960 for 1.3) | 72,751 logic cells | sign-off size |
| SRAM macros | 20 | 20 | 20 | sign-off macros |
| Bench, gate-level bench, mutants, coverage | pass | 12 runs, 20 of 20 items; both netlists from 3 random starts and all ones, 24 of 24; mutants 2 of 2 items, the one survivor of 1.0 and 1.3 and no other; coverage 3 of 3 | 12 runs; both netlists from 3 random starts and all ones; mutants 29 of 30 and 20 of 20; lines 99.0%, branches 97.1% | sign-off bench, gatesim, mutants, coverage |
| Equivalence, routing, LVS, DRC | pass | pass, 0 DRC faults beyond a stock block's | pass, 0 DRC faults beyond a stock block's | sign-off equiv, rtl, routing, lvs, drc |
| Power on the workload, TT |  | 162.0 mW | 161.7 mW | sign-off power |
| Global-route overflow, first / after repair | 0 | **215 / 212 edges** (see Open) | 1.2's global routes kept (107 / 75 in 1.2) | flow's global route |
| Routed wire length |  | 825,828 um | 747,161 um | sign-off |
| Spare cells | about 1% of logic cells | 840 in 40 islands, none used (1.03% of 81,939 logic cells) | 152 used, 688 left (52 flops) | `make check-floorplan` |
| Abstract, pin list and pin orders equal release 1.0's | equal | equal | equal | sign-off rebuilt |
| Timing views carry record_valid's fall with core_rst_n |  | yes, and equal to `views/1.4` | no | `make release14-handoff`, sign-off rebuilt |

Figures that rest on the RAMs' typical-only views (their timing, power and so
IR drop) are estimates.

## Core clock rate

The bench judges the design alone at any core_clk period from 0.85 to
0.9411 ns, and fails a run outside that range. Every count of core cycles in
it is derived from the period (specification, section Verification). Run K5
(`make core-rate-runs`, commit 02dfa1f) passed all twelve runs at 0.85, 0.8889
and 0.92 ns on study copies of release 1.3 with the marker window that each
period needs, and run K2 passed them at 0.9411 ns on releases 1.0, 1.1 and
1.3. At 0.9411 ns the bench does what it did before with one exception, its
align run's damaged-fill case, whose lane 1 it now sets one block earlier so
that the next markers come at a skew that the interface decides. From that
case on the align run drives other lane data on all three releases, so 33 of
the 36 runs are the same in every signal of the block (port dumps of K2), and
35 of the 36 run logs are the same. Release 1.0's align log counts one lost
row fewer in that case, 464 against 465, both counted exactly
(`runs/026-core-clock-rate.rst`). Mutant verdicts on 1.0 and 1.3 are the same
(K6).

Release 1.3 itself works from 0.9335 to 0.9443 ns (1.059 to 1.071 GHz), where
its marker window of 106 cycles keeps 49 blocks of skew accepted and 51
refused (specification, section Core clock rate). The bench passes it at
0.935 and 0.9411 ns and fails its align run at 0.925 ns (K5); above 0.9411 ns
the range is derived and not run. At 0.8889 ns it fails six of the twelve
runs, every one because of the window (K3, K4). A 1.125 GHz grade needs
WINDOW_CYCLES = 112 and no other change of a count. Release 1.4 keeps every
count of 1.3 and so has the same range, which was not run on it.

## Open

* Global routing of release 1.4 ends with 215 gcell edges over the adjusted
  capacity, 212 after the repair on global routes, against the goal of none
  before detailed routing. Release 1.2 ends with 107 / 75, releases 1.0 and
  1.1 with 101 / 80, and release 1.3 keeps 1.2's routing but for its own
  nets. Detailed routing is clean in all five. Release 1.4 holds each
  histogram copy's increment loop at its RAM's pins, without which its
  placement broke the specification's rule that each memory faces its logic
  (runs L1 and L2). The rest of histograms 0 and 2 then spreads north, and
  the wires to it crowd between lane 1's deskew RAM and tag 0. Of the six
  layouts tried, L2 had the least overflow (68 / 56) and broke that rule at
  one histogram copy (`runs/027-release-1.4.rst`). For release 1.2, three
  floorplans and ten changes on the third were judged at global route
  (`runs/023-release-1.2-floorplans.rst`).
* Release 1.2's wires are 13% longer than release 1.1's (740,950 against
  655,470 um), because the east cluster's scan and configuration wires cross
  the block and lane 2's deskew RAM stands 73 um from its lane.
* core_clk skew is 56.2 ps at SS in release 1.4 and 67.7 ps in release 1.3,
  within the 80 ps limit, against 55.8 ps in release 1.0. The worst setup path of 1.2 is an increment loop of
  histogram 0 whose RAM is clocked 56 ps after the forward register. Skew is
  judged at one corner without derates, as the specification defines it
  (section Insertion and skew).
* The block places 89,409 cells in release 1.4, 88,613 in releases 1.2 and
  1.3 and 86,123 in 1.1, fill, decap and taps aside, against the brief's estimate of about 50,000. The
  first synthesis at three histograms gave 76,832 cells, 16,359 flops and
  about 3.4 other cells a flop, and the specification corrected the planned
  size to 73,000 logic cells in synthesis (section Cells).
* Release 1.0 keeps review finding M5: a damaged fill on the block before the
  last lane's marker is taken as that marker, and alignment is lost for one
  marker period (about 33 us), with every lost record counted. Releases 1.1
  to 1.4 fix it.
* Releases 1.1 and 1.2 do not count the block lost in the two-error form, nor
  show the late rows. Releases 1.3 and 1.4 count and flag it, and have known limits
  (specification, section Release 1.3): a marker period that holds a
  bad-header data block and ends with a damaged fill taken as the marker
  counts two records and sets the flag although nothing was lost; a loss of
  lock or a lane reset between the lost block and the real marker leaves the
  loss uncounted; and while the lanes are not aligned, a lost block in the
  same core cycle as a counted write of its lane counts once with it. The
  first of these is a refuted variant of the window model and no bench run.
  A lane reset in the cycle in which the lane takes a marker counts nothing.
* The loss toggle's synchronizer and step register of releases 1.3 and 1.4
  have no reset and follow the
  toggle, which the core reset clears in the lane clock. A core reset with a
  lane clock stopped can therefore leave a step, and so a count and a flag,
  for after the reset. The bench always runs the lane clocks through a reset.
* The bench does not run the two-error form before the first alignment, a
  loss of lock between the bad header and the marker, a lane reset in traffic
  while a flag is set, the exact core cycle of the count (it reads it about
  300 ns later), or a core reset at more than one phase. It runs the false
  marker one block early on the opening lane at 48 blocks of skew. With up
  to a block of the lanes' phase that marker comes between 49 and 50 blocks
  ahead of the last lane's, where the interface lets the outcome go either
  way, so the case passes because the simulator has no metastability. It
  failed at 0.925 ns, where release 1.3's window is too short (run K5). Three errors on one lane within
  two marker periods lie outside what the releases survive, and the bench
  checks that alignment is lost once and counted. The core_clk stop in
  traffic is run with equal and unequal losses, and the natural markers
  16,384 blocks after a stop are not. Release 1.4's second parts of the
  histogram, matcher and lock runs leave out condition 1 after a write, a
  change of the selected histogram, a TRIG_THRESHOLD write in the same cycle,
  an end and a start of one tag in the step's row, a step from a TIMESTAMP
  preset, and a lane reset port rising close to an edge; the trigger part
  infers the cycle in which a write takes effect from the phase measured by
  its off writes.
* In the simulator, not in Verilator, the bench's test_mode run fails on
  releases 1.3 and 1.4 alike (HIST_CONFIG after core reset in test mode reads
  00000023). Sign-off runs the bench in Verilator, where it passes; the
  difference was not traced.
* Sign-off's mutant draw counts one survivor, bit 1 of the lane lock's window
  count. `make prove-mutants` proves by sequential equivalence that it
  changes no output from reset. The draws on the sources of releases 1.3
  and 1.4 find the same survivor and no other (runs S3 and T1).
* The equivalence runs that must fail end with no answer (exit 2) rather
  than a difference: release 1.1's netlist against the sources of 1.0 (815 s,
  only the four changed registers undecided), and release 1.3's netlist
  against the sources of 1.1 (`make release13-equivalence-self-test`, 853 s
  with the hints of release 1.2's synthesis, and 1,537 s with the resets
  named, when its search budget ran out, and 313 s with the registers paired
  one to one, when 20,980 registers found no partner by name). So the checker has not been seen to
  tell release 1.3 from 1.1 (`tools/equivalence-1.3-excerpt.txt`). Both runs
  stay out of `make signoff`. The proof of 1.3 against its own sources passes, and sign-off's equiv and rtl checks,
  which compare register by register, failed a faulty first layout of 1.3
  and pass the released one.
* Release 1.3's scan splices hang a new branch on the output of the flop
  before each joined spare, and that flop is chosen by its neighbour's place
  on the leaf. On lanes 1 and 2 it is bit 2 of the write Gray pointer, whose
  net gains 43.7 and 29.7 um to the spare's scan input, so write1 and write2
  take 189.3 and 166.3 ps with 71.8 and 51.5 ps of bit-to-bit skew, against
  114.6 ps and 17.3 ps of the worst bus in 1.2 and limits of 600 and 150 ps
  (`make check-gray`). The next fix should splice after a flop near the
  island that drives no crossing.
* `make signoff` now signs off the current release, 1.4, and builds every
  layout that it starts from. Run T1 ran it as one call with `--record` on a
  clean clone of commit e8fef45 in 9,966 s (2 h 46 min): about 15 minutes of
  builds (synthesis, layout, views and picture), then SIGNOFF PASS, 29
  passed, with 1.4's own checks and proof beside the run, all passing
  (`runs/027-release-1.4.rst`). `make signoff-1.3` now runs release 1.3's
  ECO on 1.2's layout and its sign-off; release 1.3 last signed off in one
  call in run K7 at commit 4198057, and release 1.1's ECO in run S4 at
  a9eb9fd. Both ECO scripts stay in the tree, outside `make signoff` and CI.
  `make signoff-all`, now five releases, has not run as one call. By the
  runs' times it takes about 6 h 30 min of sign-off with two side by side.
* One whole sign-off peaked at 21.9 GiB alone (S1) and 18.5 GiB with its own
  checks beside it (T1; 20.9 GiB in K7), 19.1 to 20.5 GiB with another sign-off beside it (S4),
  two side by side at 35.3 GiB on the machine (S4; 39.5 GiB in S3 with the own
  checks), and CI alone at 15.4 GiB. Both targets read the memory available
  when make starts and set from these peaks how many runs go side by side
  (22 GiB for the first, 14 GiB more for each further one, 5 GiB for the own
  checks). On the idle machine that is two for `make signoff-all`, and the
  own checks beside the run for `make signoff`. A run started with less
  memory free, or CI started beside it, can still run out.
* Release 1.0's hand-off check compares each view with the worst-slack path
  to each output only, which failed against a correct view on release 1.2.
  Releases 1.2 to 1.4 read every path to each output; release 1.0's views
  match its flat timing within 0.4 ps. Only release 1.4's views carry the
  arc from core_rst_n to record_valid; those of 1.0 to 1.3 leave it out, so a
  chip that keeps an earlier release must time that path by hand.
* The release pipeline model used 249 s of its 300 s on a loaded machine,
  and the window model's must-fail runs vary in trace and state count with
  four threads.
* Power and IR drop rest on the RAMs' typical views, with the specification's
  RAM power added to that of the kit's views. The DRC deck runs on a sample
  of the die's windows, as sign-off samples them.

## Using the repository

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with scan chains, in `build/flow/` |
| `make equivalence` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan` | holds the placed block to the floorplan and scan targets |
| `make gds` | the rest of the flow: clock trees, routing, fill, the final database and GDS |
| `make picture`, `make handoff` | `doc/layout.png`, and the hand-off views with `doc/pin_orders.rst` (see `doc/integration.rst`) |
| `make signoff` | the current release, 1.4, from a clean checkout: its synthesis, layout, views and picture, then the whole sign-off run with the own checks and proof of 1.4 beside it when the memory holds both (add `SIGNOFF_ARGS=--record` to record the figures) |
| `make signoff-all` | the five releases: every layout, view and picture, then the five sign-off runs, release 1.4 first, as many side by side as the memory holds by the measured peaks (`SIGNOFF_PARALLEL`, two on this machine), with the own checks and proofs of every release beside them |
| `make signoff-1.0` to `make signoff-1.4` | one release alone (`signoff-1.4` is `signoff`) |
| `make core-rate-runs` | release 1.3's bench at other core periods, on its sources and on study copies with another marker window; outside CI and sign-off |
| `make own-checks` | the project's own checks on the routed block, each with its self-test, and the mutant proof |
| `make eco-sources`, `make eco`, `make eco-checks`, `make eco-equivalence` | release 1.1: the patched copy of the sources, the ECO on 1.0's final database in `build/eco1/flow`, its own checks and its proof |
| `make release12-gds`, `make release12-checks`, `make release12-equivalence` | release 1.2: the patched sources laid out again with `flow/mapusa_htg_release12`, in `build/release12/flow`, its own checks and its proof |
| `make release13-sources`, `make release13-eco`, `make release13-gds` | release 1.3: both patches on a copy of the sources, and the ECO of `flow/mapusa_htg_release13` on 1.2's final database, in `build/release13/flow` |
| `make release13-views`, `make release13-picture`, `make release13-timing` | the views of 1.3 (timing views to `views/1.3`), `doc/layout_release13.png`, and the slack, slew, leaf arrivals and new paths of 1.2 and 1.3 at SS and FF |
| `make release13-checks`, `make release13-equivalence` | the own checks on the 1.3 layout with the used spares, and its proof against the patched sources (`release13-equivalence-self-test` runs the one against 1.1's sources that must fail) |
| `make release14-sources`, `make release14-gds`, `make release14-handoff`, `make release14-views`, `make release14-picture` | release 1.4: the three patches on a copy of the sources, its layout with `flow/mapusa_htg_release14` in `build/release14/flow`, its views (timing views to `views/1.4`) and `doc/layout_release14.png` |
| `make release14-checks`, `make release14-equivalence`, `make release14-timing` | the own checks on the 1.4 layout, with the view check's and the bench's self-tests (`release14-bench-self-test` runs 1.4's bench on 1.3's RTL, which must fail the histogram, matcher and lock runs), its proof, and its slack in both modes |
| `make unit-wires`, `make integration-tables TABLE_RUN='NAME, commit HASH'` | the unit wire table of `doc/unit_wires.rst`, and the clock, port and scan tables of the integration notes |
| `make model`, `make model-1.1`, `make model-1.3` | the protocol models, and the window model under the rules of 1.1 and 1.3 with their must-fail variants (need the Debian package rumur; not in CI) |
| `make ci` | what CI runs (see below) |

The test command is `make ci`, which `.ci/run` calls. It runs six parts
side by side: the sign-off command's lock, design, bench, mutant and coverage
checks on the sources of release 1.0; the lock, design and bench checks on
the patched sources of releases 1.1, 1.3 and 1.4; and for releases 1.0 and
1.2 the flow through placement with its equivalence proof, the early
sign-off on the placed DEF and the floorplan check. On a clean clone of
commit e8fef45 it passed in 1,137 s (19 minutes), with run T1's builds and
sign-off going on beside it, and peaked at 13.2 GiB of its own. On an
otherwise idle machine it took 630 s with five parts at commit befe65b. CI
leaves out the layouts of releases 1.1, 1.3 and 1.4, gate-level simulation,
coverage and mutants of the patched sources, and everything after placement;
`make signoff` runs those for release 1.4 and `make signoff-all` for every
release.

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the block off. Synthesis, layout,
equivalence and simulation run on the tools named in `tools/README.rst`,
with OpenROAD, Verilator and KLayout for the rest. `build/` is a link to a
folder outside the checkout, made by hand.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `macros/` holds our models of the kit's RAMs |
| `tb/`, `model/` | the self-checking testbench and the reference model |
| `murphi/` | protocol models of lane alignment, the release pipeline and the aligned window |
| `formal/` | the mutant edits that `make prove-mutants` proves against the RTL |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout scripts, a library, the block's stages, those of release 1.2 in `flow/mapusa_htg_release12`, the ECO of release 1.3 in `flow/mapusa_htg_release13`, and release 1.4's placement and views in `flow/mapusa_htg_release14` |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `scripts/` | the project's own checks, the generators of the pin, integration and unit tables, and a memory sampler |
| `signoff/` | the locked limits, the sign-off configurations of releases 1.0, 1.1 (`mapusa_htg_eco1.toml`), 1.2, 1.3 and 1.4, and the open items |
| `eco/` | the patches of releases 1.1, 1.3 and 1.4 and the design files of the patched copies |
| `doc/` | specification, interface, design review, integration notes and their generated tables |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `views/` | the hand-off abstract, timing views and pin list, as `make handoff` writes them, and the timing views of 1.1 to 1.4 in `views/1.1` to `views/1.4` |
