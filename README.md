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

**Release 1.0** is the block of commit d696406, signed off by run F13.
`make signoff` on a clean checkout of that commit rebuilt it from the RTL to
GDS (about 5 minutes for the flow at 8 threads), drew the layout picture,
wrote the hand-off views and ran `signoff run signoff/mapusa_htg.toml -j 3
--record`, which ended after 87 minutes:

    SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks that the target runs after it (`make own-checks`)
passed as well. The run's figures are recorded in `runs/signoff.csv`, the run
is described in `runs/020-release-signoff.rst`, and `signoff/pending` is
empty. The commits after d696406 add only this run's records, the generated
tables of the integration notes and text in the documents and this README;
no RTL, bench, constraint, flow script or view has changed. Sign-off's own release mode (`signoff run
--release`, which compares every figure with the record) was not run.

The exit criteria, as measured by that run:

* The bench runs lossless at full rate with 48 blocks of skew and a
  different ppm offset on each lane, within +/-200 ppm (`+test=workload`):
  4.000 records per core cycle, 0 records lost, 0 losses counted.
* The measured scan revisit interval is 2,042.2 ns at full load (at most
  2,057.2 ns over all runs), within 2,500 ns.
* The Gray bus report from routed parasitics is `runs/gray-buses-F13.txt`.
* The hand-off views are built by `make handoff` in the same target (GDS,
  LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, both SDCs, pin
  list and pin orders); the abstract, timing views and pin list are kept in
  `views/`, and sign-off's rebuilt check found them equal to the new ones.
  `doc/integration.rst` lists the views for chip integration.

The outline is fixed at 351.54 x 100.44 um (35,309 um2), derived in the
specification's Floorplan section from 52% starting utilization on the frozen
RTL (commit 44e1334); the RTL is unchanged since.

## Targets and results

All figures come from run F13 (commit d696406): sign-off items from its
whole run, the rest from the project's own checks in the same `make signoff`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | least slack +33.9 ps | sign-off slack |
| Hold, SS, TT and FF, both modes | met | least slack +12.1 ps | sign-off slack |
| Lane inputs against rx_clk at the pin | 0.1 to 0.9 ns | met | sign-off slack |
| Record stream, triggers, ring port budgets | 0.38, 0.47, 4.0 ns | met | sign-off slack |
| Every crossing bounded | 0.6 ns | met, 12 of 12 crossings listed | sign-off crossings |
| core_clk insertion and skew, SS / FF | 350 ps, 80 ps | 297.4 / 46.6 ps; 189.8 / 27.7 ps | `make check-clocks` |
| rx_clk insertion and skew, SS, worst lane | 350 ps, 80 ps | 167.7 ps, 56.4 ps | `make check-clocks` |
| Clock-pin slew at TT | 60 ps | 28.4 ps | sign-off clocks |
| Gray buses, delay and bit-to-bit skew | 600 ps, 150 ps | 117.9 ps (write2, bit 1), 13.0 ps (read0, bit 2 to bit 0) | `make check-gray` (`runs/gray-buses-F13.txt`) |
| SLVT share of cells | 32% | 7.19% | `make check-vt` |
| Starting utilization | 52% | 51.9% | `make check-floorplan` |
| Outline | 3.5:1, 35,310 um2 at most | 351.54 x 100.44 um, 35,309 um2 | `make check-floorplan`, sign-off goals |
| Static IR drop per rail | 2.5% | 1.36% VDD, 1.45% VSS | sign-off ir |
| Signal layers M1 to M7, power on M8 and M9 | | met | sign-off routing |
| Scan shift at 100 MHz through 8 chains | | met, chains of 867 (x4), 329, 4,177, 4,177, 4,176 flops | sign-off slack (shift) and `make check-scan` |
| No control output unknown after reset | | met | `make check-reset-x` |
| Records per core cycle while a backlog drains | at least 4.0 | 4.000 | bench `+test=workload` |
| Records lost at full rate, 48 blocks of skew, per-lane ppm | 0 | 0 | bench `+test=workload` |
| Scan revisit interval at full load | at most 2,500 ns | 2,042.2 ns | bench `+test=workload` |
| Size, as the specification corrected it | 73,000 logic cells planned (1.5 x as the bar) | 72,610 logic cells | sign-off size |
| SRAM macros | 20 | 20 | sign-off macros |
| Bench, gate-level bench, mutants, coverage | pass | 12 runs; both netlists from 3 random starts and all ones; mutants 29 of 30 and 20 of 20; lines 99.0%, branches 97.1% | sign-off bench, gatesim, mutants, coverage |
| Equivalence, routing, LVS, DRC | pass | pass, 0 DRC faults beyond a stock block's | sign-off equiv, rtl, routing, lvs, drc |
| Power on the workload, TT | | 161.5 mW | sign-off power |
| Global-route overflow | 0 | **80 edges** | flow's global route |

The size row needs a word. The plan started from about 50,000 placed
instances, an estimate of about 14,000 flops and one gate each. The first
synthesis at the planned three histograms gave 76,832 cells: the block has
16,359 flops and about 3.4 other cells a flop, mostly in the matchers' tag
compare, the histograms' increment and forward path and the scan engine's
adders, and even two histograms exceed 50,000. The specification therefore
corrected the planned size to 73,000 logic cells in synthesis (section
Cells). F13 places 86,103 cells, fill, decap and taps aside, after the clock
trees, repair and hold buffers.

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
* A fill with a bad sync header and a damaged payload on the block just before
  the last lane's alignment marker is taken as that lane's marker, and
  alignment is lost for one marker period (about 33 us), with every lost
  record counted. The aligned window model found it in the frozen RTL; the
  RTL is unchanged, the align run shows the case, and the design review lists
  it open (M5). The model's two-error form of it (a damaged fill a few rows
  before the marker, then a bad header on the last data block) has no bench
  run.
* Sign-off's mutant draw still counts one survivor, bit 1 of the lane lock's
  window count. `make prove-mutants` proves by sequential equivalence that it
  changes no output from reset.
* The bench stops core_clk only while the stream is paused. A stop in full
  traffic, and the rows after the realignment that follows it, are not
  checked by any run; one trial outside the bench saw the flags set and the
  lanes realign at the next markers. A slow core_clk was run once by hand.
* The aligned window model checks only that alignment stays reachable, not
  that rows keep leaving, and the release pipeline model used 249 s of its
  300 s on a loaded machine.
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
| `make signoff` | the flow from a clean checkout to GDS, the picture, the views, the whole sign-off run and `make own-checks` (add `SIGNOFF_ARGS=--record` to record the figures) |
| `make own-checks` | the project's own checks on the routed block, each with its self-test, and the mutant proof |
| `make integration-tables TABLE_RUN='NAME, commit HASH'` | regenerates the clock, port, scan tables of the integration notes from a signed-off build |
| `make ci` | what CI runs (see below) |
| `make model` | the protocol models (needs the Debian package rumur; not in CI) |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the sources, the bench and the mutants, the flow through placement
with its equivalence proof, the early sign-off on the placed DEF and the
floorplan check.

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
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | specification, interface, design review, integration notes and their generated tables |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `views/` | the hand-off abstract, timing views and pin list, as `make handoff` writes them |
