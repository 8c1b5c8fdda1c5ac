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

![Layout of run F13: RAMs, cells by unit and pin rows](doc/layout.png)

The picture shows the routed block of run F13 (351.54 x 100.44 um), drawn
from its final DEF by `flow/lib/picture.py` with `make picture`. The 20 RAMs
are outlined and named. Each lane's deskew RAM sits under its pins on the
north edge, the matchers' four tag RAMs stand in a row at the centre, and the
twelve histogram RAMs lie along the south edge (H0 C1 is copy 1 of
histogram 0), with histogram 2 at the west end, histogram 0 west of the
centre and histogram 1 east of it. The standard cells are coloured by the
unit they belong to, taken from the instance names of the netlist. A gate
that synthesis named afresh takes the unit of the named cells it connects to.
The bars outside the outline are the pin rows: 68 pins for each lane on the
north edge, the record stream with core_clk in its middle, the triggers and
the scan pins at mid-south, the ring's input on the west edge and its output
on the east edge. The south-east end, which holds no histogram RAM, is filled
by the matchers' logic, and the front ends of lanes 0 and 1 spread west of
their pins. The pin order of every edge is in `doc/pin_orders.rst`.

## Status

**Release 1.1** is the block of commit 825e868, signed off by run E1. It is
release 1.0 with one fix, made as a functional ECO on release 1.0's routed
database: a lane no longer passes on a marker when it has kept no block since
the last block that it took as a marker. Release 1.0 loses alignment for a
marker period when a fill with a bad header and a damaged payload comes just
before the last lane's marker (review finding M5); release 1.1 keeps it. The
RTL change is `eco/release-1.1.patch`, which make applies to copies of the
sources, and the ECO adds 20 gates in free sites, moves no placed cell and
routes 90 nets again (`runs/022-release-1.1-eco.rst`, with a picture of the
new gates). 1.1 changes no port, pin, outline, placement or clock tree, and its
abstract, pin list and pin orders equal 1.0's. Its timing views, in
`views/1.1`, differ only at `scan_out[2]` (5 to 14 ps).

`make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3` on a fresh clone of
825e868 rebuilt release 1.0 from the RTL to GDS, applied the patch, ran the
ECO, wrote the views and pictures of both releases and ran both sign-offs
side by side, which ended after 82 and 86 minutes:

    SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mapusa_htg_eco1: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks of both releases that the target runs after them
(`make own-checks`, `make eco-checks`, `make eco-equivalence`) passed as
well, and the whole target took 122 minutes. The figures of both runs are
recorded in `runs/signoff.csv`, and `signoff/pending` is empty. The commits after 825e868
add only the runs' records and text in the documents and this README.
Sign-off's release mode (`signoff run --release`) was not run on either
configuration (see Open).

**Release 1.0** stays the block of commit d696406, signed off by run F13
(`runs/020-release-signoff.rst`). Its RTL, layout stage scripts,
configuration and views are unchanged, make rebuilds the same layout, and run
E1 signed its configuration off again at 825e868 with the same figures, after
the bench gained a core_clk stop in full traffic. Its sources are the locked `rtl/` and `macros/`.

The exit criteria of both releases, as measured by run E1 (release 1.0's
figures equal F13's):

* The bench runs lossless at full rate with 48 blocks of skew and a
  different ppm offset on each lane, within +/-200 ppm (`+test=workload`):
  4.000 records per core cycle, 0 records lost, 0 losses counted.
* The measured scan revisit interval is 2,042.2 ns at full load (at most
  2,057.2 ns over all runs), within 2,500 ns.
* The Gray bus report from routed parasitics is `runs/gray-buses-E1.txt`
  for release 1.1 and `runs/gray-buses-F13.txt` for release 1.0.
* The hand-off views are built by `make handoff` and `make eco-handoff` in
  the same target (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per
  corner, both SDCs, pin list and pin orders). The abstract, the timing views
  and the pin list are kept in `views/`, with the timing views of 1.1 in
  `views/1.1`, and each sign-off's rebuilt check found them equal to the new
  ones; 1.1's abstract, pin list and pin orders equal 1.0's.
  `doc/integration.rst` lists the views for chip integration.

The outline is fixed at 351.54 x 100.44 um (35,309 um2), derived in the
specification's Floorplan section from 52% starting utilization on the frozen
RTL (commit 44e1334). The RTL of release 1.0 is unchanged since, and release
1.1 changes it only through its patch.

## Targets and results

The figures of release 1.1 come from run E1 (commit 825e868): sign-off items
from the whole run of `signoff/mapusa_htg_eco1.toml`, the rest from the
project's own checks on the 1.1 layout in the same `make signoff`. Release
1.0's column gives run F13 (commit d696406), whose figures run E1 repeated
for the 1.0 configuration.

| Target (specification) | Limit | Release 1.1 (E1) | Release 1.0 (F13) | Source |
|---|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | least slack +33.9 ps | same | sign-off slack |
| Hold, SS, TT and FF, both modes | met | least slack +12.1 ps | same | sign-off slack |
| Lane inputs against rx_clk at the pin | 0.1 to 0.9 ns | met | same | sign-off slack |
| Record stream, triggers, ring port budgets | 0.38, 0.47, 4.0 ns | met | same | sign-off slack |
| Every crossing bounded | 0.6 ns | met, 12 of 12 crossings listed | same | sign-off crossings |
| core_clk insertion and skew, SS / FF | 350 ps, 80 ps | 297.4 / 46.6 ps; 189.8 / 27.7 ps | same | `make check-clocks` |
| rx_clk insertion and skew, SS, worst lane | 350 ps, 80 ps | 167.7 ps, 56.5 ps | 167.7 ps, 56.4 ps | `make check-clocks` |
| Clock-pin slew at TT | 60 ps | 28.4 ps | same | sign-off clocks |
| Gray buses, delay and bit-to-bit skew | 600 ps, 150 ps | 117.9 ps (write2, bit 1), 13.0 ps (read0, bit 2 to bit 0) | same | `make check-gray` (`runs/gray-buses-E1.txt`) |
| SLVT share of cells | 32% | 7.19% | same | `make check-vt` |
| Starting utilization | 52% | 51.9% | same | `make check-floorplan` |
| Outline | 3.5:1, 35,310 um2 at most | 351.54 x 100.44 um, 35,309 um2 | same | `make check-floorplan`, sign-off goals |
| Static IR drop per rail | 2.5% | 1.36% VDD, 1.45% VSS | same | sign-off ir |
| Signal layers M1 to M7, power on M8 and M9 |  | met | same | sign-off routing |
| Scan shift at 100 MHz through 8 chains |  | met, chains of 867 (x4), 329, 4,177, 4,177, 4,176 flops | same | sign-off slack (shift) and `make check-scan` |
| No control output unknown after reset |  | met | same | `make check-reset-x` |
| Records per core cycle while a backlog drains | at least 4.0 | 4.000 | same | bench `+test=workload` |
| Records lost at full rate, 48 blocks of skew, per-lane ppm | 0 | 0 | same | bench `+test=workload` |
| Scan revisit interval at full load | at most 2,500 ns | 2,042.2 ns | same | bench `+test=workload` |
| Size, as the specification corrected it | 73,000 logic cells planned (1.5 x as the bar) | 72,600 logic cells (synthesis of the patched sources) | 72,610 logic cells | sign-off size |
| SRAM macros | 20 | 20 | same | sign-off macros |
| Bench, gate-level bench, mutants, coverage | pass | 12 runs; both netlists from 3 random starts and all ones; mutants 29 of 30 and 20 of 20; lines 99.0%, branches 97.1% | same | sign-off bench, gatesim, mutants, coverage |
| Equivalence, routing, LVS, DRC | pass | pass, 0 DRC faults beyond a stock block's | same | sign-off equiv, rtl, routing, lvs, drc |
| Power on the workload, TT |  | 161.5 mW | 161.5 mW | sign-off power |
| Global-route overflow | 0 | **80 edges**, from 1.0 (the ECO routes incrementally) | **80 edges** | flow's global route |
| ECO size, from the specification's estimate | 20 cells added, 0 removed, 0 moved, 100 nets rerouted | 20, 0, 0, 90 | -- | sign-off goals |
| Kept from 1.0: ports, pins, pin order, outline, placement, clock trees | unchanged | 0 changes each | -- | sign-off frozen |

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
fewer logic cells than that of 1.0; the ECO itself only adds.

Figures that rest on the RAMs' typical-only views (their timing, power and so
IR drop) are estimates. The run records in `runs/` give each run that decided
something.

## Open

* Global routing ends with 80 gcell edges over the adjusted capacity (all
  with free tracks), against the rule of no overflow before detailed routing.
  Detailed routing is clean. Sixteen placement and floorplan trials found the
  causes: the band along the top of the tag RAM row, where the histograms'
  input registers and mappers in the channels between the tag RAMs turn west
  and meet the lanes' read data on their way to the row buffer, and lane 1's
  deskew RAM, over which lane 1's own data returns from logic placed west of
  its pins. The lowest count seen was 28 (a cell-free strip above the tag row
  and lane 1's logic held before its RAM), but it fails the floorplan check,
  because slot 2's matcher cells then lie east of its tag RAM, away from its
  pins. The best count that passes it was 76 (deskew RAMs in free columns, on
  F12's trees), which rose to 98 on the new trees and was not kept
  (`runs/015-global-route-zero.rst`).
* Release 1.0 keeps review finding M5: a fill with a bad sync header and a
  damaged payload on the block just before the last lane's alignment marker
  is taken as that lane's marker, and alignment is lost for one marker period
  (about 33 us), with every lost record counted. Release 1.1 fixes it, and
  release 1.0's align run checks the loss.
* Two cases of the window model are not covered by the rule of release 1.1
  and have no bench case: a false marker one block early on the lane that
  opens the window, when the window has no block to spare over the skew (the
  RTL's window keeps one block at 48 blocks of skew, and at 49 it can go
  either way), and three errors on one lane in two marker periods, which
  lies outside the errors that 1.1 is specified to survive
  (`runs/021-repeated-marker-rule.rst`).
* In the two-error form that release 1.1 survives, one lane's rows between the
  damaged fill and the marker leave one row late and its last data block is
  lost, and no counter shows it.
* The core_clk stop in full traffic is run only where every lane loses the
  same number of blocks (16 and 64). A stop that costs the lanes different
  numbers, and the natural markers 16,384 blocks after a stop, are not run.
  The first form of the case failed on the documents' "modulo 64" marker
  check; the RTL compares 7-bit counts (modulo 128), and the documents were
  corrected to it.
* Sign-off's mutant draw still counts one survivor, bit 1 of the lane lock's
  window count. `make prove-mutants` proves by sequential equivalence that it
  changes no output from reset.
* The equivalence run of 1.1's netlist against the sources of 1.0, which must
  fail, ends with no answer (exit 2) and only the four changed registers
  undecided, not with a trace. It was run once (815 s) and is not part of
  `make signoff`.
* `signoff run --release` was not run on either configuration. It needs a
  whole run of its own after the record run (about 90 minutes), which did not
  fit in the time that the two record runs left.
* The release pipeline model used 249 s of its 300 s on a loaded machine.
  The window model's runs that must fail are judged by their assertion's
  message, and with four threads their traces and state counts vary from run
  to run; the two traces of the stall run that were read were
  counterexample 5.
* Power and IR drop rest on the RAMs' typical views. Sign-off adds the
  specification's RAM power to that of the kit's RAM views, so the RAMs count
  131.8 of the 161.5 mW, more than the specification's figures alone.
* The DRC deck ran on 80 of the die's 396 windows, as sign-off samples them.
* core_clk skew is judged at one corner without derates, as the specification
  defines it (section Insertion and skew). The derated early-against-late
  spread, for information, is 83.0 ps at SS.

## Using the repository

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with scan chains, in `build/flow/` |
| `make equivalence` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan` | holds the placed block to the floorplan and scan targets |
| `make gds` | the rest of the flow: clock trees, routing, fill, the final database and GDS |
| `make picture` | draws `doc/layout.png` from the final DEF and netlist |
| `make handoff` | hand-off views from the final database, and `doc/pin_orders.rst` from their pin list (see `doc/integration.rst`) |
| `make signoff` | both releases from a clean checkout: the flow to GDS, the ECO of 1.1, the pictures and views of both, the two whole sign-off runs side by side, then `make own-checks`, `make eco-checks` and `make eco-equivalence` (add `SIGNOFF_ARGS=--record` to record the figures) |
| `make signoff-1.0`, `make signoff-1.1` | one release alone |
| `make own-checks` | the project's own checks on the routed block, each with its self-test, and the mutant proof |
| `make eco-sources`, `make eco` | release 1.1: the patch applied to copies of the sources in `build/eco1/src`, and the ECO on the final database of 1.0 in `build/eco1/flow` |
| `make eco-handoff`, `make eco-picture`, `make eco-timing` | the views of 1.1, the picture with the new gates marked, the slack of both releases at SS and FF |
| `make eco-checks`, `make eco-equivalence` | the own checks on the 1.1 layout, and its proof against the patched sources (`eco-equivalence-self-test` runs the one against 1.0's sources that must fail) |
| `make integration-tables TABLE_RUN='NAME, commit HASH'` | regenerates the clock, port, scan tables of the integration notes from a signed-off build |
| `make ci` | what CI runs (see below) |
| `make model`, `make model-1.1` | the protocol models, and the window model under the rule of 1.1 with its must-fail variants (need the Debian package rumur; not in CI) |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the sources, the bench and the mutants, applies the patch of
release 1.1 and runs its lock, design and bench checks, then the flow through
placement with its equivalence proof, the early sign-off on the placed DEF and
the floorplan check. CI leaves out the ECO itself, gate-level simulation,
coverage and mutants of 1.1, and everything after placement; `make signoff`
runs those.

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
| `flow/` | the layout scripts, a library and the block's stages |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `scripts/` | the project's own checks and the generators of the pin and integration tables |
| `signoff/` | the locked limits, the sign-off configurations of release 1.0 and release 1.1 (`mapusa_htg_eco1.toml`) and the open items |
| `eco/` | the patch of release 1.1 against the sources of 1.0, and the design file of the patched copy |
| `doc/` | specification, interface, design review, integration notes and their generated tables |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `views/` | the hand-off abstract, timing views and pin list, as `make handoff` writes them, and the timing views of 1.1 in `views/1.1` |
