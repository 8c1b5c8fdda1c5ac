# Mapusa-HTG

| Release | Commit | Sign-off run | Verdict | What it changes | Record |
|---|---|---|---|---|---|
| 1.0 | d696406 | F13, repeated by E1, N14 and S3 | SIGNOFF PASS, 29 passed | the block, from the locked `rtl/` and `macros/` | `runs/020-release-signoff.rst` |
| 1.1 | 825e868 | E1, repeated by S4 on a9eb9fd | SIGNOFF PASS, 30 passed, and 31 passed in release mode on 3cfc3b8 | the ECO of the lane receive path on 1.0's routed database, so that a lane no longer passes on a repeated marker (review finding M5) | `runs/022-release-1.1-eco.rst` |
| 1.2 | 9e0b1ff | N14, repeated by S4 on a9eb9fd | SIGNOFF PASS, 29 passed, and 30 passed in release mode on 6fc6354 | the sources of 1.1 laid out again on a floorplan drawn from the wires between the units, with 840 spare cells | `runs/024-release-1.2.rst` |
| 1.3 | a9eb9fd | S3, and S4 in release mode | SIGNOFF PASS, 30 passed, and 31 passed in release mode on 3cfc3b8 | a metal-only ECO on 1.2's final database in 152 of its spare cells, which counts the block lost in the two-error form as two records in LOST_RECORDS and flags the lane's late rows in LANE_STATUS[19:16] | `runs/025-release-1.3-eco.rst` |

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

All four releases have the same pins, pin orders and outline, so each drops
into the chip in place of another. Release 1.0's RTL is locked; releases 1.1
to 1.3 change it only through the patches in `eco/`, and 1.3 changes no
cell and no base layer of 1.2. The function of release 1.3 is in the
specification's section Release 1.3, and its count and flag in the
interface's sections Lane format and Registers.

![Layout of release 1.3, run S3: RAMs, cells by unit, the spare cells that the fix uses and pin rows](doc/layout_release13.png)

The picture shows release 1.3 from its final DEF (`make release13-picture`,
`flow/lib/picture.py`). The 20 RAMs are outlined and named (H0 C1 is copy 1
of histogram 0), the standard cells are coloured by unit, and the red squares
mark the 152 spare cells that the fix uses, of the 840 in 40 islands. The
bars outside the outline are the pin rows, whose order is in
`doc/pin_orders.rst`. Release 1.2 is drawn in `doc/layout_release12.png`, and
releases 1.0 and 1.1, which have another floorplan, in `doc/layout.png`.

## Targets and results

The figures of release 1.3 come from run S3, `make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit a9eb9fd: sign-off items
from its whole sign-off run, the rest from the project's own checks in the
same target. Run K7, `make signoff SIGNOFF_ARGS=--record` of release 1.3
alone on a clean clone of commit 4198057, repeated them with the changed
bench: SIGNOFF PASS, 30 passed, the same recorded rows, and the same core_clk
insertion and skew (304.3 and 67.7 ps) in its own checks. Those of release
1.2 come from run N14 (commit 9e0b1ff), whose
own-check figures S3 and sign-off figures S4 repeated on a9eb9fd. Release 1.1's are in
`runs/022-release-1.1-eco.rst` and release 1.0's in
`runs/020-release-signoff.rst`.

| Target (specification) | Limit | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | least slack +31.6 ps | +31.2 ps | sign-off slack |
| Hold, SS, TT and FF, both modes | met | least slack +12.6 ps (FF) | +14.8 ps | sign-off slack |
| Lane inputs against rx_clk at the pin | 0.1 to 0.9 ns | met | met | sign-off slack |
| Record stream, triggers, ring port budgets | 0.38, 0.47, 4.0 ns | met | met | sign-off slack |
| Every crossing bounded | 0.6 ns | met, 13 crossings listed (the toggles new) | met, 12 listed | sign-off crossings, slack |
| core_clk insertion and skew, SS / FF | 350 ps, 80 ps | 304.3 / 67.7 ps; 196.4 / 44.5 ps | 304.2 / 68.1 ps; 196.3 / 44.8 ps | `make check-clocks` |
| rx_clk insertion and skew, SS, worst lane | 350 ps, 80 ps | 147.3 ps, 57.4 ps | 147.3 ps, 57.4 ps | `make check-clocks` |
| Clock-pin slew at TT | 60 ps | 28.0 ps | 27.5 ps | sign-off clocks |
| Gray buses, delay and bit-to-bit skew | 600 ps, 150 ps | 189.3 ps, 71.8 ps (write1, bit 2; see Open) | 114.6 ps (write1, bit 1), 17.3 ps (read3) | `make check-gray` |
| SLVT share of cells | 32% | 6.55% | 6.55% | `make check-vt` |
| Starting utilization | 52% | 51.8% | 51.8% | `make check-floorplan` |
| Outline | 3.5:1, 35,310 um2 at most | 351.54 x 100.44 um, 35,309 um2 | same | `make check-floorplan`, sign-off goals |
| Static IR drop per rail | 2.5% | 1.36% VDD, 1.30% VSS | same | sign-off ir |
| Signal layers M1 to M7, power on M8 and M9 |  | met | met | sign-off routing |
| Scan shift at 100 MHz through 8 chains |  | met, chains of 870 (x4), 329, 4,181, 4,181, 4,184 flops | met, 867 (x4), 329, 4,177, 4,177, 4,176 | sign-off slack (shift), `make check-scan` |
| No control output unknown after reset |  | met | met | `make check-reset-x` |
| Records per core cycle while a backlog drains | at least 4.0 | 4.000 | 4.000 | bench `+test=workload` |
| Records lost at full rate, 48 blocks of skew, per-lane ppm | 0 | 0 | 0 | bench `+test=workload` |
| Scan revisit interval at full load | at most 2,500 ns | 2,042.2 ns | 2,042.2 ns | bench `+test=workload` |
| Size, as the specification corrected it | 73,000 logic cells planned (1.5 x as the bar) | 72,751 logic cells (synthesis of the patched sources) | 72,600 | sign-off size |
| SRAM macros | 20 | 20 | 20 | sign-off macros |
| Bench, gate-level bench, mutants, coverage | pass | 12 runs; both netlists from 3 random starts and all ones; mutants 29 of 30 and 20 of 20; lines 99.0%, branches 97.1% | same | sign-off bench, gatesim, mutants, coverage |
| Equivalence, routing, LVS, DRC | pass | pass, 0 DRC faults beyond a stock block's | same | sign-off equiv, rtl, routing, lvs, drc |
| Power on the workload, TT |  | 161.7 mW | 161.7 mW | sign-off power |
| Global-route overflow, first / after repair | 0 | 1.2's global routes kept; the ECO's incremental route gives no overflow count | **107 / 75 edges** | flow's global route |
| Routed wire length |  | 747,161 um | 740,950 um | sign-off |
| Spare cells | about 1% of logic cells | 152 used, 688 left (52 flops) | 840 in 40 islands (1.06% of 78,900 placed logic cells) | `make check-floorplan`, `eco_fix.rpt` |
| Abstract, pin list and pin orders equal release 1.0's | equal | equal | equal | sign-off rebuilt |
| ECO size, from the specification's estimate | 0 cells added, removed, moved or resized; at most 277 nets rerouted | 0, 0, 0, 0; 271 nets | -- (laid out again) | sign-off goals |
| Kept from 1.2: base layers, ports, pins, pin order, outline, clock tree, V7 to Pad | unchanged | 0 changes each (28 spare flops joined the clock tree, as listed) | -- | sign-off frozen |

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
WINDOW_CYCLES = 112 and no other change of a count.

## Open

* Global routing of release 1.2 ends with 107 gcell edges over the adjusted
  capacity, 75 after the repair on global routes (all with free tracks),
  against the goal of none before detailed routing; releases 1.0 and 1.1 end
  with 101 / 80, and release 1.3 keeps 1.2's routing but for its own nets.
  Detailed routing is clean in all four. Three floorplans and ten changes on
  the third were judged at global route (`runs/023-release-1.2-floorplans.rst`).
  What remains is the crowding where the trigger, the register ring and the
  release controller fill the gaps between the other units' regions.
* Release 1.2's wires are 13% longer than release 1.1's (740,950 against
  655,470 um), because the east cluster's scan and configuration wires cross
  the block and lane 2's deskew RAM stands 73 um from its lane.
* core_clk skew is 67.7 ps at SS in release 1.3 (68.8 ps by sign-off's figure), within the 80 ps limit, against
  55.8 ps in release 1.0. The worst setup path of 1.2 is an increment loop of
  histogram 0 whose RAM is clocked 56 ps after the forward register. Skew is
  judged at one corner without derates, as the specification defines it
  (section Insertion and skew).
* The block places 88,613 cells in releases 1.2 and 1.3 (86,123 in 1.1), fill,
  decap and taps aside, against the brief's estimate of about 50,000. The
  first synthesis at three histograms gave 76,832 cells, 16,359 flops and
  about 3.4 other cells a flop, and the specification corrected the planned
  size to 73,000 logic cells in synthesis (section Cells).
* Release 1.0 keeps review finding M5: a damaged fill on the block before the
  last lane's marker is taken as that marker, and alignment is lost for one
  marker period (about 33 us), with every lost record counted. Releases 1.1
  to 1.3 fix it.
* Releases 1.1 and 1.2 do not count the block lost in the two-error form, nor
  show the late rows. Release 1.3 counts and flags it, and has known limits
  (specification, section Release 1.3): a marker period that holds a
  bad-header data block and ends with a damaged fill taken as the marker
  counts two records and sets the flag although nothing was lost; a loss of
  lock or a lane reset between the lost block and the real marker leaves the
  loss uncounted; and while the lanes are not aligned, a lost block in the
  same core cycle as a counted write of its lane counts once with it. The
  first of these is a refuted variant of the window model and no bench run.
  A lane reset in the cycle in which the lane takes a marker counts nothing.
* Release 1.3's synchronizer and step register have no reset and follow the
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
  16,384 blocks after a stop are not.
* Sign-off's mutant draw counts one survivor, bit 1 of the lane lock's window
  count. `make prove-mutants` proves by sequential equivalence that it
  changes no output from reset. The draw on the sources of release 1.3 finds
  the same survivor and no other (29 of 30).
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
* `make signoff` now signs off the current release, 1.3, and builds every
  layout that it starts from. Run K7 ran it as one call with `--record` on a
  clean clone of commit 4198057 in 7,368 s (2 h 3 min): 7 min 33 s of builds
  (release 1.2's layout, the ECO, views and picture), then SIGNOFF PASS, 30
  passed, with 1.3's own checks and proof beside the run, all passing, and the
  recorded rows equal to the committed ones (`runs/026-core-clock-rate.rst`).
  `make signoff-all`, the four releases, has not run as one call. Each release
  has signed off from commit a9eb9fd (S3 and S4, in two sittings of the old
  target), each run taking 1 h 43 min to 2 h 16 min with another beside it,
  so by these figures one call takes about 4 h 30 min of sign-off with two
  side by side. Sign-off's release mode passed on releases 1.3 and 1.1 (31
  passed each, run S4 on fresh clones of 3cfc3b8), and on 1.2
  (`runs/024-release-1.2.rst`). Neither target has run in release mode as
  one call.
* One whole sign-off peaked at 21.9 GiB alone (S1) and 20.9 GiB with its own
  checks beside it (K7), 19.1 to 20.5 GiB with another sign-off beside it (S4),
  two side by side at 35.3 GiB on the machine (S4; 39.5 GiB in S3 with the own
  checks), and CI alone at 15.4 GiB. Both targets read the memory available
  when make starts and set from these peaks how many runs go side by side
  (22 GiB for the first, 14 GiB more for each further one, 5 GiB for the own
  checks). On the idle machine that is two for `make signoff-all`, and the
  own checks beside the run for `make signoff`. A run started with less
  memory free, or CI started beside it, can still run out.
* Release 1.0's hand-off check compares each view with the worst-slack path
  to each output only, which failed against a correct view on release 1.2.
  Releases 1.2 and 1.3 read every path to each output; release 1.0's views
  match its flat timing within 0.4 ps.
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
| `make signoff` | the current release, 1.3, from a clean checkout: release 1.2's layout that it starts from, the ECO, views and picture, then the whole sign-off run with the own checks and proof of 1.3 beside it when the memory holds both (add `SIGNOFF_ARGS=--record` to record the figures) |
| `make signoff-all` | the four releases: every layout, view and picture, then the four sign-off runs, release 1.3 first, as many side by side as the memory holds by the measured peaks (`SIGNOFF_PARALLEL`, two on this machine), with the own checks and proofs of every release beside them |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2`, `make signoff-1.3` | one release alone (`signoff-1.3` is `signoff`) |
| `make core-rate-runs` | release 1.3's bench at other core periods, on its sources and on study copies with another marker window; outside CI and sign-off |
| `make own-checks` | the project's own checks on the routed block, each with its self-test, and the mutant proof |
| `make eco-sources`, `make eco`, `make eco-checks`, `make eco-equivalence` | release 1.1: the patched copy of the sources, the ECO on 1.0's final database in `build/eco1/flow`, its own checks and its proof |
| `make release12-gds`, `make release12-checks`, `make release12-equivalence` | release 1.2: the patched sources laid out again with `flow/mapusa_htg_release12`, in `build/release12/flow`, its own checks and its proof |
| `make release13-sources`, `make release13-eco`, `make release13-gds` | release 1.3: both patches on a copy of the sources, and the ECO of `flow/mapusa_htg_release13` on 1.2's final database, in `build/release13/flow` |
| `make release13-views`, `make release13-picture`, `make release13-timing` | the views of 1.3 (timing views to `views/1.3`), `doc/layout_release13.png`, and the slack, slew, leaf arrivals and new paths of 1.2 and 1.3 at SS and FF |
| `make release13-checks`, `make release13-equivalence` | the own checks on the 1.3 layout with the used spares, and its proof against the patched sources (`release13-equivalence-self-test` runs the one against 1.1's sources that must fail) |
| `make unit-wires`, `make integration-tables TABLE_RUN='NAME, commit HASH'` | the unit wire table of `doc/unit_wires.rst`, and the clock, port and scan tables of the integration notes |
| `make model`, `make model-1.1`, `make model-1.3` | the protocol models, and the window model under the rules of 1.1 and 1.3 with their must-fail variants (need the Debian package rumur; not in CI) |
| `make ci` | what CI runs (see below) |

The test command is `make ci`, which `.ci/run` calls. It runs five parts
side by side: the sign-off command's lock, design, bench, mutant and coverage
checks on the sources of release 1.0; the lock, design and bench checks on
the patched sources of releases 1.1 and 1.3; and for releases 1.0 and 1.2 the
flow through placement with its equivalence proof, the early sign-off on the
placed DEF and the floorplan check. On an otherwise idle machine it took
630 s (10.5 minutes) on a clean clone of commit befe65b, where it peaked at
13.7 GiB, and 756 s and 15.4 GiB at commit e1c6751. CI leaves
out the ECOs, gate-level simulation, coverage and mutants of the patched
sources, and everything after placement; `make signoff` runs those for
release 1.3 and `make signoff-all` for every release.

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
| `flow/` | the layout scripts, a library, the block's stages, those of release 1.2 in `flow/mapusa_htg_release12` and the ECO of release 1.3 in `flow/mapusa_htg_release13` |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `scripts/` | the project's own checks, the generators of the pin, integration and unit tables, and a memory sampler |
| `signoff/` | the locked limits, the sign-off configurations of releases 1.0, 1.1 (`mapusa_htg_eco1.toml`), 1.2 and 1.3, and the open items |
| `eco/` | the patches of releases 1.1 and 1.3 and the design files of the patched copies |
| `doc/` | specification, interface, design review, integration notes and their generated tables |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `views/` | the hand-off abstract, timing views and pin list, as `make handoff` writes them, and the timing views of 1.1 to 1.3 in `views/1.1` to `views/1.3` |
