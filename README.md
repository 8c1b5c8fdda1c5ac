# Mapusa-HTG

Mapusa-HTG is the statistical histogram trigger of one capture port of a
protocol and performance analyzer. It takes four 33 Gb/s 64b/66b SerDes
lanes, each on its own recovered 500 MHz clock, aligns them into one stream of
32-bit event records on a 1.0625 GHz core clock, passes that stream unchanged
to the capture buffer, and builds histograms of the records on the fly. A scan
engine watches the histograms and drives an 8-bit trigger vector, and a
125 MHz register ring configures the block and reads the histograms out. The
block is built flat in ASAP7 as `mapusa_htg`, with three histograms and 20
SRAM macros.

![Layout of release 1.2, run N14: RAMs, cells by unit, spare cells and pin rows](doc/layout_release12.png)

The picture shows release 1.2 as run N14 built it from commit 9e0b1ff
(351.54 x 100.44 um), drawn from its final DEF by `flow/lib/picture.py` with
`make release12-picture`. The 20 RAMs are outlined and named (H0 C1 is copy 1
of histogram 0). The twelve histogram RAMs stand along the south edge in
three clusters, histograms 2 and 0 at the west end and histogram 1 at the
east end. Between them the four tag RAMs stand in a row, each matcher's
logic (one shade of orange each) in the channel at its RAM's pins, with the
output stage along the record pins below them. Each lane's front sits under
its pins on the north edge, and each deskew RAM stands outboard of its lane.
The standard cells are coloured by the unit they belong to, taken from the
instance names of the netlist; a gate that synthesis named afresh takes the
unit of the named cells it connects to. The red squares mark the 840 spare
cells and their 40 tie cells, in 40 islands. The bars outside the outline are the pin rows: 68
pins for each lane on the north edge, the record stream with core_clk in its
middle, the triggers and the scan pins at mid-south, the ring's input on the
west edge and its output on the east edge. The pin order of every edge is in
`doc/pin_orders.rst`. Releases 1.0 and 1.1 have the floorplan of
`doc/layout.png` (run F13).

## Releases

| Release | Commit | Sign-off run | Verdict | What it changes | Record |
|---|---|---|---|---|---|
| 1.0 | d696406 | F13, repeated by E1 and N14 | SIGNOFF PASS, 29 passed | the block, from the locked `rtl/` and `macros/` | `runs/020-release-signoff.rst` |
| 1.1 | 825e868 | E1 | SIGNOFF PASS, 30 passed | the ECO of the lane receive path on 1.0's routed database, so that a lane no longer passes on a repeated marker (review finding M5) | `runs/022-release-1.1-eco.rst` |
| 1.2 | 9e0b1ff | N14 | SIGNOFF PASS, 29 passed, and 30 passed in release mode on 6fc6354 | the sources of 1.1 laid out again on a floorplan drawn from the wires between the units, with 840 spare cells | `runs/024-release-1.2.rst` |
| 1.3 | [[TBD: commit]] | [[TBD: sign-off run]] | [[TBD: verdict]] | a metal-only ECO on 1.2's final database with its spare cells, which counts the block lost in the two-error form in LOST_RECORDS and flags the lane's late rows in LANE_STATUS[19:16] | [[TBD: run record]] |

Releases 1.0 to 1.2 have the same pins, pin orders and outline, so each
drops into the chip in place of another, and release 1.3 changes none of
them. The record of each release's sign-off run tells how it was built and
signed off, with the lines of the run. The function of release 1.3 is given
in the specification's section Release 1.3, and its count and flags in the
interface's sections Lane format and Registers.

The outline is fixed at 351.54 x 100.44 um (35,309 um2), derived in the
specification's Floorplan section from 52% starting utilization on the frozen
RTL (commit 44e1334). The RTL of release 1.0 is unchanged since, and releases
1.1 and 1.2 change it only through the patch.

## Targets and results

The figures of release 1.3 come from [[TBD: run and commit]]. Those of
release 1.2 come from run N14 (commit 9e0b1ff): sign-off items
from the whole run of `signoff/mapusa_htg_release12.toml`, the rest from the
project's own checks on the 1.2 layout in the same `make signoff`. Those of
release 1.1 come from run E1 (commit 825e868). Release 1.0's figures (run F13,
whose sign-off figures run N14 repeated) equal 1.1's but for its size, 72,610
logic cells, and its worst rx_clk skew, 56.4 ps.

| Target (specification) | Limit | Release 1.3 ([[TBD: run]]) | Release 1.2 (N14) | Release 1.1 (E1) | Source |
|---|---|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | [[TBD: setup slack]] | least slack +31.2 ps | +33.9 ps | sign-off slack |
| Hold, SS, TT and FF, both modes | met | [[TBD: hold slack]] | least slack +14.8 ps | +12.1 ps | sign-off slack |
| Lane inputs against rx_clk at the pin | 0.1 to 0.9 ns | [[TBD: lane input slack]] | met | met | sign-off slack |
| Record stream, triggers, ring port budgets | 0.38, 0.47, 4.0 ns | [[TBD: port budgets]] | met | met | sign-off slack |
| Every crossing bounded | 0.6 ns | [[TBD: crossings]] | met, 12 of 12 crossings listed | same | sign-off crossings |
| core_clk insertion and skew, SS / FF | 350 ps, 80 ps | [[TBD: core_clk insertion and skew]] | 304.2 / 68.1 ps; 196.3 / 44.8 ps | 297.4 / 46.6 ps; 189.8 / 27.7 ps | `make check-clocks` |
| rx_clk insertion and skew, SS, worst lane | 350 ps, 80 ps | [[TBD: rx_clk insertion and skew]] | 147.3 ps, 57.4 ps | 167.7 ps, 56.5 ps | `make check-clocks` |
| Clock-pin slew at TT | 60 ps | [[TBD: clock-pin slew]] | 27.5 ps | 28.4 ps | sign-off clocks |
| Gray buses, delay and bit-to-bit skew | 600 ps, 150 ps | [[TBD: Gray buses]] | 114.6 ps (write1, bit 1), 17.3 ps (read3, bit 2 to bit 0) | 117.9 ps, 13.0 ps | `make check-gray` (`runs/gray-buses-N14.txt`, `runs/gray-buses-E1.txt`) |
| SLVT share of cells | 32% | [[TBD: SLVT share]] | 6.55% | 7.19% | `make check-vt` |
| Starting utilization | 52% | [[TBD: utilization]] | 51.8% | 51.9% | `make check-floorplan` |
| Outline | 3.5:1, 35,310 um2 at most | [[TBD: outline]] | 351.54 x 100.44 um, 35,309 um2 | same | `make check-floorplan`, sign-off goals |
| Static IR drop per rail | 2.5% | [[TBD: IR drop]] | 1.36% VDD, 1.30% VSS | 1.36% VDD, 1.45% VSS | sign-off ir |
| Signal layers M1 to M7, power on M8 and M9 |  | [[TBD: signal layers]] | met | met | sign-off routing |
| Scan shift at 100 MHz through 8 chains |  | [[TBD: scan chains]] | met, chains of 867 (x4), 329, 4,177, 4,177, 4,176 flops | same | sign-off slack (shift) and `make check-scan` |
| No control output unknown after reset |  | [[TBD: reset check]] | met | met | `make check-reset-x` |
| Records per core cycle while a backlog drains | at least 4.0 | [[TBD: records per cycle]] | 4.000 | 4.000 | bench `+test=workload` |
| Records lost at full rate, 48 blocks of skew, per-lane ppm | 0 | [[TBD: records lost]] | 0 | 0 | bench `+test=workload` |
| Scan revisit interval at full load | at most 2,500 ns | [[TBD: scan revisit]] | 2,042.2 ns | 2,042.2 ns | bench `+test=workload` |
| Size, as the specification corrected it | 73,000 logic cells planned (1.5 x as the bar) | [[TBD: size]] | 72,600 logic cells (synthesis of the patched sources) | 72,600 | sign-off size |
| SRAM macros | 20 | [[TBD: SRAM macros]] | 20 | 20 | sign-off macros |
| Bench, gate-level bench, mutants, coverage | pass | [[TBD: bench, gate-level bench, mutants, coverage]] | 12 runs; both netlists from 3 random starts and all ones; mutants 29 of 30 and 20 of 20; lines 99.0%, branches 97.1% | same | sign-off bench, gatesim, mutants, coverage |
| Equivalence, routing, LVS, DRC | pass | [[TBD: equivalence, routing, LVS, DRC]] | pass, 0 DRC faults beyond a stock block's | same | sign-off equiv, rtl, routing, lvs, drc |
| Power on the workload, TT |  | [[TBD: power]] | 161.7 mW | 161.5 mW | sign-off power |
| Global-route overflow, first / after repair | 0 | [[TBD: global-route overflow]] | **107 / 75 edges** | **101 / 80 edges**, from 1.0 | flow's global route |
| Routed wire length |  | [[TBD: wire length]] | 740,950 um | 655,470 um | sign-off |
| Spare cells | about 1% of logic cells | [[TBD: spare cells used and left]] | 840 in 40 islands (1.06% of the 78,900 placed logic cells) | none | `make check-floorplan` |
| Abstract, pin list and pin orders equal release 1.0's | equal | [[TBD: abstract, pin list and pin orders]] | equal | equal | sign-off rebuilt |
| ECO size, from the specification's estimate | 20 cells added, 0 removed, 0 moved, 100 nets rerouted | [[TBD: ECO size]] | -- | 20, 0, 0, 90 | sign-off goals |
| Kept from 1.0: ports, pins, pin order, outline, placement, clock trees | unchanged | [[TBD: kept from 1.2]] | -- (laid out again) | 0 changes each | sign-off frozen |

The size row needs a word. The plan started from about 50,000 placed
instances, an estimate of about 14,000 flops and one gate each. The first
synthesis at the planned three histograms gave 76,832 cells: the block has
16,359 flops and about 3.4 other cells a flop, mostly in the matchers' tag
compare, the histograms' increment and forward path and the scan engine's
adders, and even two histograms exceed 50,000. The specification therefore
corrected the planned size to 73,000 logic cells in synthesis (section
Cells). F13 places 86,103 cells, fill, decap and taps aside, after the clock
trees, repair and hold buffers, and release 1.1 adds its 20 gates (86,123).
Sign-off sizes 1.1 by the synthesis of its patched sources, which gives 10
fewer logic cells than that of 1.0; the ECO itself only adds. Release 1.2,
from the same synthesis, places 88,613 cells, its 840 spare cells and 40 tie
cells among them. Release 1.3 adds no cell, since it only wires up spare
cells of 1.2.

Figures that rest on the RAMs' typical-only views (their timing, power and so
IR drop) are estimates. The run records in `runs/` give each run that decided
something.

## Open

* Global routing of release 1.2 ends with 107 gcell edges over the adjusted
  capacity, 75 after the repair on global routes (all with free tracks),
  against the goal of none before detailed routing; releases 1.0 and 1.1 end
  with 101 / 80. Detailed routing is clean in all three. Three floorplans
  and ten changes on the third were judged at global route
  (`runs/023-release-1.2-floorplans.rst`). The lowest count, 50 / 42 (N3),
  left lane 1's front 100 um from its pins and was not kept. What remains is
  the crowding where the units' regions meet: the trigger, the register ring
  and the release controller take the gaps between the lanes' bands, the
  matchers' regions and the output stage, and their wires to every unit
  cross those gaps. Regions for those three units were not tried.
* Release 1.2's wires are 13% longer than release 1.1's (740,950 against
  655,470 um). Holding the matchers and lanes at their RAMs and pins
  shortens the wires inside them, but the east cluster's scan and
  configuration wires cross the block, and lane 2's deskew RAM stands 73 um
  from its lane, because every nearer column lies in the tag row.
* Release 1.2's core_clk skew is 69.2 ps by sign-off's figure (68.1 ps by the
  project's check at SS), against 55.8 ps for release 1.0, within the limit
  of 80 ps. Its worst setup path is an increment loop of histogram 0 whose
  RAM is clocked 56 ps after the forward register.
* Release 1.3 is the first metal-only fix made with the spare cells. The
  specification describes how a spare gate and a spare flop are connected;
  the clock-leaf shift of a spare flop is an estimate until release 1.3's
  layout measures it ([[TBD: leaf arrival shifts]]).
* Release 1.0 keeps review finding M5: a fill with a bad sync header and a
  damaged payload on the block just before the last lane's alignment marker
  is taken as that lane's marker, and alignment is lost for one marker period
  (about 33 us), with every lost record counted. Releases 1.1 to 1.3 fix
  it, and release 1.0's align run checks the loss.
* In the two-error form that releases 1.1 and 1.2 survive, one lane's rows
  between the damaged fill and the marker leave one row late and its last
  data block is lost, and no counter of 1.1 or 1.2 shows it. Fixed in 1.3,
  [[TBD: signed off or not]]. Release 1.3 counts the lost block as two
  records in LOST_RECORDS and flags the late rows in LANE_STATUS[19:16]
  without counting them, with the spare cells that release 1.2 carries for
  this fix.
* Release 1.3 counts a lost block, and sets the flag, for a marker period
  that holds a bad-header data block and ends with a damaged fill taken as
  the marker, although nothing was lost. Those two errors lie outside what
  the releases are specified to survive. A lane reset that starts in the
  cycle in which the lane takes a marker, after a period with an error
  block, also counts two records. While the lanes are not aligned, a lost
  block that reaches the count in the same core cycle as a counted write of
  its lane counts once with it, two records low.
* The bench runs the false marker one block early on the opening lane at 48
  blocks of skew, where the window has a block to spare; at 49 blocks the
  outcome can go either way and is not run. Three errors on one lane within
  two marker periods lie outside what the releases are specified to
  survive, and the bench checks that alignment is lost once and counted.
* The core_clk stop in traffic is run with equal losses (16 and 64 blocks)
  and with unequal ones (lanes 0 and 2 lose 16, lanes 1 and 3 none). The
  natural markers 16,384 blocks after a stop are not run.
* Sign-off's mutant draw still counts one survivor, bit 1 of the lane lock's
  window count. `make prove-mutants` proves by sequential equivalence that it
  changes no output from reset.
* The equivalence run of 1.1's netlist against the sources of 1.0, which must
  fail, ends with no answer (exit 2) and only the four changed registers
  undecided, not with a trace. It was run once (815 s) and is not part of
  `make signoff`.
* Release 1.0's hand-off check compares each view with the worst-slack path
  to each output only. On release 1.2 that path was not the earliest one at
  `record_valid` (a path with more clock reconvergence credit arrived 4.2 ps
  earlier), and the check failed against a correct view. Release 1.2's copy
  of the hand-off script reads every path to each output; release 1.0's was
  left as it is, and its views match its flat timing within 0.4 ps.
* `signoff run --release` ran on release 1.2 (see `runs/024-release-1.2.rst`) and was not run on release 1.1.
  On release 1.3 it is [[TBD: release mode on 1.3]].
* The release pipeline model used 249 s of its 300 s on a loaded machine.
  The window model's runs that must fail are judged by their assertion's
  message, and with four threads their traces and state counts vary from run
  to run; the two traces of the stall run that were read were
  counterexample 5.
* Power and IR drop rest on the RAMs' typical views. Sign-off adds the
  specification's RAM power to that of the kit's RAM views, so the RAMs count
  131.8 of the 161.7 mW, more than the specification's figures alone.
* The DRC deck ran on a sample of the die's windows, as sign-off samples them.
* core_clk skew is judged at one corner without derates, as the specification
  defines it (section Insertion and skew). The derated early-against-late
  spread of release 1.0, for information, is 83.0 ps at SS; it was not
  measured on release 1.2.

## Using the repository

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with scan chains, in `build/flow/` |
| `make equivalence` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan` | holds the placed block to the floorplan and scan targets |
| `make gds` | the rest of the flow: clock trees, routing, fill, the final database and GDS |
| `make picture` | draws `doc/layout.png` from the final DEF and netlist |
| `make handoff` | hand-off views from the final database, and `doc/pin_orders.rst` from their pin list (see `doc/integration.rst`) |
| `make signoff` | the three releases from a clean checkout: the flow of 1.0 to GDS, the ECO of 1.1, the flow of 1.2, the pictures and views of each, the three whole sign-off runs side by side, then `make own-checks`, `make eco-checks`, `make eco-equivalence`, `make release12-checks` and `make release12-equivalence` (add `SIGNOFF_ARGS=--record` to record the figures) |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2` | one release alone |
| `make own-checks` | the project's own checks on the routed block, each with its self-test, and the mutant proof |
| `make eco-sources`, `make eco` | release 1.1: the patch applied to copies of the sources in `build/eco1/src`, and the ECO on the final database of 1.0 in `build/eco1/flow` |
| `make eco-handoff`, `make eco-picture`, `make eco-timing` | the views of 1.1, the picture with the new gates marked, the slack of both releases at SS and FF |
| `make eco-checks`, `make eco-equivalence` | the own checks on the 1.1 layout, and its proof against the patched sources (`eco-equivalence-self-test` runs the one against 1.0's sources that must fail) |
| `make release12-place`, `make release12-groute`, `make release12-gds` | release 1.2: the patched sources laid out again with the stage scripts of `flow/mapusa_htg_release12`, in `build/release12/flow` |
| `make release12-handoff`, `make release12-views`, `make release12-picture`, `make release12-timing` | the views of 1.2 (timing views to `views/1.2`), `doc/layout_release12.png`, the slack of 1.1 and 1.2 at SS and FF with the tag RAM paths |
| `make release12-checks`, `make release12-equivalence`, `make signoff-1.2` | the own checks on the 1.2 layout with the rules of its floorplan, its proof against the patched sources, and its sign-off alone |
| `make unit-wires` | `doc/unit_wires.rst`: cell area of each unit and the wires between units, from the synthesized netlist of 1.2 |
| `make integration-tables TABLE_RUN='NAME, commit HASH'` | regenerates the clock, port, scan tables of the integration notes from a signed-off build |
| `make ci` | what CI runs (see below) |
| `make model`, `make model-1.1` | the protocol models, and the window model under the rule of 1.1 with its must-fail variants (need the Debian package rumur; not in CI) |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the sources, the bench and the mutants, applies the patch of
release 1.1 and runs its lock, design and bench checks, then for releases 1.0
and 1.2 the flow through placement with its equivalence proof, the early
sign-off on the placed DEF and the floorplan check. CI leaves out the ECO
itself, gate-level simulation, coverage and mutants of the patched sources,
and everything after placement; `make signoff` runs those.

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
| `flow/` | the layout scripts, a library, the block's stages, and those of release 1.2 in `flow/mapusa_htg_release12` |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `scripts/` | the project's own checks and the generators of the pin, integration and unit tables |
| `signoff/` | the locked limits, the sign-off configurations of release 1.0, release 1.1 (`mapusa_htg_eco1.toml`) and release 1.2 (`mapusa_htg_release12.toml`), and the open items |
| `eco/` | the patch of release 1.1 against the sources of 1.0, and the design file of the patched copy |
| `doc/` | specification, interface, design review, integration notes and their generated tables |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `views/` | the hand-off abstract, timing views and pin list, as `make handoff` writes them, and the timing views of 1.1 and 1.2 in `views/1.1` and `views/1.2` |
