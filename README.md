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

![Placed layout](doc/layout.png)

The picture shows the routed block of run F7 (M4 red, M5 green, M7 violet;
drawn from the GDS by `make gds`). The lane pins sit on the north edge with
each deskew RAM under its lane, the four tag RAMs stand in the centre row, and
the three histogram clusters of four RAMs each lie along the south edge, two
west of the centre and one east. The outline is 356.3 x 101.8 um.

## Status

The block is **not signed off**. The figures below come from run F7 at
commit 9cd3184 (RTL of commit 44e1334), judged by one whole sign-off run
(`signoff run signoff/mapusa_htg.toml -j 3`, started on the built layout,
not from a clean checkout) and by the project's own checks (`make
own-checks`, all passing). Of the sign-off command's checks, lock, design,
bench, coverage, structure, equiv, rtl, crossings, placement, macros, grid,
power, routing, lvs, parasitics, corners, slack, electrical, sdc and
constrained passed. These failed and stand in `signoff/pending` with their
figures and causes:

* ir: 4.24% on VDD and 4.45% on VSS against 2.5%, after one grid design.
* clocks: clock-pin slew of 110.6 ps against 60 ps at TT on the histogram RAM
  leaves (748 of 16,359 pins).
* drc: 74 M7 width and 816 V6 spacing faults, all in the power grid.
* gatesim: the histogram run fails on both netlists from some random start
  states and reseeded stimulus (a ring reply with a bad opcode, then a wrong
  bin count); the RTL passes with the bench's default seed. Not yet
  diagnosed.
* size: 78,316 logic cells against the 75,000 that the planned 50,000 allows.

The run ended `SIGNOFF FAIL mapusa_htg (not signed off): 23 passed; failed:
gatesim, size, ir, drc, clocks, record`. Mutants and goals passed on it too.
The record check failed only because `runs/signoff.csv` has not been recorded
yet. Its figures: power 161.5 mW (an estimate, with the RAMs' power as the
specification gives it), least setup slack 38.1 ps, least hold slack 12.8 ps,
78,615 synthesized cells, core 35,037 um2.

Still to do, besides the items above: the hand-off views (LEF, Liberty, SPEF
and pin orders; the GDS, netlist and SDCs exist), a rebuild and sign-off from
a clean checkout with `make signoff`, and zero overflow at global route (176
edges are over the adjusted capacity by one or two tracks, with free tracks,
and detailed routing closes clean).

RTL freeze is declared at commit 44e1334. The outline that 52% starting
utilization gives on the frozen netlist is 356.29 x 101.79 um (36,267 um2),
derived in the specification's Floorplan section. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS, 5% OCV, both modes | met | least slack +38.1 ps | sign-off timing, F7 |
| Hold, SS, TT and FF, both modes | met | least slack +12.8 ps | sign-off timing, F7 |
| Lane inputs against rx_clk at the pin | 0.1 to 0.9 ns | met | sign-off timing, F7 |
| Record stream, triggers, ring port budgets | 0.38, 0.47, 4.0 ns | met | sign-off timing, F7 |
| Every crossing bounded | 0.6 ns | met, 12 of 12 crossings listed and verified | sign-off crossings, F7 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 283.4 ps, 55.8 ps | `make check-clocks`, F7 |
| rx_clk insertion and skew, SS, worst lane | 350 ps, 80 ps | 202.1 ps, 44.6 ps | `make check-clocks`, F7 |
| Gray buses, delay and bit-to-bit skew | 600 ps, 150 ps | 136.2 ps, 21.1 ps | `make check-gray`, F7 (`runs/gray-buses-F7.txt`) |
| SLVT share of cells | 32% | 7.05% | `make check-vt`, F7 |
| Starting utilization | 52% | 52.0% | `make check-floorplan`, F7 |
| Outline | 3.5:1 | 356.3 x 101.8 um | `make check-floorplan`, F7 |
| Static IR drop per rail | 2.5% | **4.24% VDD, 4.45% VSS** | sign-off ir, F7 |
| Signal layers M1 to M7, power on M8 and M9 | | met | sign-off routing, F7 |
| Scan shift at 100 MHz through 8 chains | | met, chains of 867 (x4), 329, 4,177, 4,177, 4,176 flops | sign-off timing (shift) and `make check-scan`, F7 |
| No control output unknown after reset | | met | `make check-reset-x` |
| Records per core cycle while a backlog drains | at least 4.0 | 4.000 | bench `+test=workload` |
| Records lost at full rate, 48 blocks of skew, per-lane ppm | 0 | 0 | bench `+test=workload` |
| Scan revisit interval at full load | at most 2,500 ns | 2,042.2 ns | bench `+test=workload` |
| Placed instances | about 50,000 | 101,264 with taps, **78,316 logic cells** in synthesis | sign-off size, F7 |
| SRAM macros | 20 | 20 | F7 |
| Bench, mutants, coverage | pass | 12 runs pass; mutants 27 of 30 and 20 of 20; coverage passes | sign-off, F7 |
| Equivalence, routing, LVS | pass | pass | sign-off equiv, rtl, routing, lvs, F7 |
| DRC | no class beyond a stock block's | **890 faults in two grid rules** | sign-off drc, F7 |
| Gate-level bench from random starts | pass | **histogram run fails on both netlists** | sign-off gatesim, F7 |
| Clock-pin slew at TT | 60 ps | **110.6 ps** | sign-off clocks, F7 |

Figures that rest on the RAMs' typical-only views (their timing, power and so
IR drop) are estimates. The run records in `runs/` give each run that decided
something.

## Using the repository

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement with scan chains, in `build/flow/` |
| `make equivalence` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan` | holds the placed block to the floorplan and scan targets |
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
| `runs/` | the table of runs and a record of each run that decided something |
