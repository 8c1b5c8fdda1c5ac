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

![Routed layout](doc/layout.png)

The picture shows the routed block of run F12 (signal wires on M4 red, M5
green and M7 violet, the power straps left out; drawn from the GDS by
`flow/lib/image.py`). The lane pins sit on the north edge with each deskew
RAM under its lane, the four tag RAMs stand in the centre row, and the three
histogram clusters of four RAMs each lie along the south edge, two west of
the centre and one east. The outline is 351.54 x 100.44 um.

## Status

The block is **signed off**. `make signoff` on a clean checkout of commit
154427f rebuilt it from the RTL to GDS (run F12, about 5 minutes for the
flow), wrote the hand-off views, and ran `signoff run
signoff/mapusa_htg.toml -j 3 --record`, which ended:

    SIGNOFF PASS mapusa_htg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks that the target runs after it (`make own-checks`)
passed as well. The run's figures are recorded in `runs/signoff.csv`, and
`signoff/pending` is empty. Later commits change only documents, the layout
picture and its script, and where the hand-off views' first line is written;
the views they give are the same.

Open, outside the sign-off command's checks:

* Global routing ends with 95 gcell edges over the adjusted capacity (all
  with free tracks), against the rule of no overflow before detailed routing.
  Detailed routing is clean. Half of the edges lie in the centre (x 160 to
  200 um), where the clock trunk and the lanes' read data cross the tag RAMs
  on M6, the only horizontal layer over a RAM, and 20 over lane 1's deskew
  RAM. The attempts and what a fix needs are in
  `runs/013-global-route-overflow.rst`.
* Three mutants survive (runs/005); the two-error marker case has no test;
  the rules of the aligned window are not model-checked.
* core_clk skew is judged late arrival against late arrival (71.0 ps at SS
  in `make check-clocks`). Read as the tool's early-against-late table with
  the 5% derates, it was 99.8 ps on run F7; that reading was not taken on F12.
* Power and IR drop rest on the RAMs' typical views. Sign-off adds the
  specification's RAM power to that of the kit's RAM views, so the RAMs count
  about 132 of the 161.6 mW, more than the specification's figures alone.

RTL freeze is declared at commit 44e1334, and the RTL is unchanged since.
Synthesis then moved to high effort with each reset synchronizer built in
place, to meet the cell count (`runs/009-synthesis-cells.rst`), so the
outline that 52% starting utilization gives is now 351.54 x 100.44 um
(35,309 um2), derived in the specification's Floorplan section.

## Targets and results

All figures come from run F12 (commit 154427f): sign-off items from its
whole run, the rest from the project's own checks in the same `make signoff`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | least slack +32.9 ps | sign-off slack |
| Hold, SS, TT and FF, both modes | met | least slack +14.1 ps | sign-off slack |
| Lane inputs against rx_clk at the pin | 0.1 to 0.9 ns | met | sign-off slack |
| Record stream, triggers, ring port budgets | 0.38, 0.47, 4.0 ns | met | sign-off slack |
| Every crossing bounded | 0.6 ns | met, 12 of 12 crossings listed | sign-off crossings |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 300.0 ps, 71.0 ps | `make check-clocks` |
| rx_clk insertion and skew, SS, worst lane | 350 ps, 80 ps | 167.9 ps, 56.5 ps | `make check-clocks` |
| Clock-pin slew at TT | 60 ps | 28.5 ps | sign-off clocks |
| Gray buses, delay and bit-to-bit skew | 600 ps, 150 ps | 118.6 ps, 13.1 ps | `make check-gray` (`runs/gray-buses-F12.txt`) |
| SLVT share of cells | 32% | 7.51% | `make check-vt` |
| Starting utilization | 52% | 51.9% | `make check-floorplan` |
| Outline | 3.5:1 | 351.54 x 100.44 um | `make check-floorplan` |
| Static IR drop per rail | 2.5% | 1.36% VDD, 1.45% VSS | sign-off ir |
| Signal layers M1 to M7, power on M8 and M9 | | met | sign-off routing |
| Scan shift at 100 MHz through 8 chains | | met, chains of 867 (x4), 329, 4,177, 4,177, 4,176 flops | sign-off slack (shift) and `make check-scan` |
| No control output unknown after reset | | met | `make check-reset-x` |
| Records per core cycle while a backlog drains | at least 4.0 | 4.000 | bench `+test=workload` |
| Records lost at full rate, 48 blocks of skew, per-lane ppm | 0 | 0 | bench `+test=workload` |
| Scan revisit interval at full load | at most 2,500 ns | 2,042.2 ns | bench `+test=workload` |
| Logic cells in synthesis | at most 75,000 (1.5 x 50,000) | 72,610 | sign-off size |
| Placed instances | about 50,000 | 87,380 placed cells without fill, decap or taps | sign-off placement |
| SRAM macros | 20 | 20 | sign-off macros |
| Bench, gate-level bench, mutants, coverage | pass | 12 runs; both netlists from 3 random starts and all ones; mutants 27 of 30 and 20 of 20; lines 98.8%, branches 96.9% | sign-off bench, gatesim, mutants, coverage |
| Equivalence, routing, LVS, DRC | pass | pass, 0 DRC faults beyond a stock block's | sign-off equiv, rtl, routing, lvs, drc |
| Power on the workload, TT | | 161.6 mW | sign-off power |
| Global-route overflow | 0 | **95 edges** | flow's global route |

Figures that rest on the RAMs' typical-only views (their timing, power and so
IR drop) are estimates. The run records in `runs/` give each run that decided
something.

## Using the repository

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with scan chains, in `build/flow/` |
| `make equivalence` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan` | holds the placed block to the floorplan and scan targets |
| `make gds` | the rest of the flow: clock trees, routing, fill, the final database, GDS and picture |
| `make handoff` | hand-off views from the final database (see `doc/integration.rst`) |
| `make signoff` | the flow from a clean checkout to GDS, the views, the whole sign-off run and `make own-checks` (add `SIGNOFF_ARGS=--record` to record the figures) |
| `make own-checks` | the project's own checks on the routed block, each with its self-test |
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
| `murphi/` | protocol models of lane alignment and the release pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout scripts, a library and the block's stages |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `scripts/` | the project's own checks |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `views/` | the hand-off abstract, timing views and pin list, as `make handoff` writes them |
