Runs
====

Every run that decided something, in order. Timing is the flow's own report at
SS with 5% OCV and 10% on the RAMs (placement parasitics up to placement,
extracted wires after routing), worst of SS and FF for hold. Overflow is global
route edges over the adjusted capacity; DRC is the router's own check. Area is
the core. A dash means the stage did not measure it. The records beside this
file give the paths, the diagnosis and the fix.

=====  ===========  ========  =========  =============  ==========  ==========  ===========  ======================
Run    Commit       Stage     WNS (ps)   TNS (ps)       Hold (ps)   Overflow    DRC          Core area (um2)
=====  ===========  ========  =========  =============  ==========  ==========  ===========  ======================
P0     9703f69      place     -32.1      -118.5         --          --          --           33,912
P0b    9703f69+     place     -97.0      -1,215.3       --          --          --           33,912
P0c    f0b28d2      place     -90.3      (40 paths)     --          --          --           33,912
P0d    514bdf1      place     +5.6       0              --          --          --           34,470
P3     1384407+     place     +51.8      0              --          --          --           34,660
C5     1384407+     cts       +28.9      0              +15.0       --          --           34,660
R1     1384407+     route     --         --             --          80          1,685        34,660
R4     1384407+     route     +17.0      0              +15.0       80          0            34,660
F5     3896351+     final     +24.6      0              +14.4       176         0            35,037
F6     44e1334-     final     +9.2       0              +14.8       176         0            35,037
F7     44e1334      final     +30.1      0              +15.0       176         0            35,037
F8     0e2e58f      final     +9.8       0              --          --          --           34,096
F9     61cb398      final     +16.7      0              +12.8       84          0            34,096
F10    ad65ece      final     +16.2      0              +13.8       68          0            34,096
F11    ad65ece+     final     +15.2      0              +13.4       76          0            34,096
F12    154427f      final     +29.5      0              +14.4       95          0            34,096
G3     04bbddd+     groute    +29.7      0              +15.0       76          --           34,096
G3     04bbddd+     final     +32.4      0              +12.1       76          0            34,096
G4     04bbddd+     groute    +29.2      0              +15.0       37          --           34,096
G7     04bbddd+     groute    +20.3      0              +15.0       28          --           34,096
F13    1382d45      final     +28.4      0              +12.7       80          0            34,096
G3T    1382d45+     final     +38.1      0              +13.9       98          0            34,096
E1     825e868      eco       +28.4      0              +12.7       --          0            34,096
N1     88bb7a1+     groute    +20.5      0              --          68          --           34,096
N2     88bb7a1+     groute    --         --             --          471         --           34,096
N3     88bb7a1+     groute    +27.5      0              --          42          --           34,096
N9     88bb7a1+     groute    +39.3      0              --          41          --           34,096
N10    88bb7a1+     groute    +20.1      0              --          46          --           34,096
N13    88bb7a1+     groute    +19.1      0              +15.0       75          --           34,096
N13    88bb7a1+     final     +24.3      0              +14.9       75          0            34,096
N14    9e0b1ff      signoff   +31.2      0              +14.8       75          0            34,096
S1     1512778+     eco       +20.6      0              +13.2       --          0            34,096
S2     910702b      eco       +21.0      0              +13.2       --          0            34,096
S3     a9eb9fd      signoff   +31.6      0              +12.6       --          0            34,096
S4     a9eb9fd      signoff   +31.2      0              +14.8       75          0            34,096
S4     a9eb9fd      signoff   +33.9      0              +12.1       --          0            34,096
S4     3cfc3b8      release   +31.6      0              +12.6       --          0            34,096
S4     3cfc3b8      release   +33.9      0              +12.1       --          0            34,096
K7     4198057      signoff   +31.6      0              +12.6       --          0            34,096
L1     9fffb4d+     final     +31.1      0              +12.5       (60)        0            34,096
L2     9fffb4d+     groute    +19.0      0              --          56          --           34,096
L3     9fffb4d      final     +27.5      0              +11.6       212         0            34,096
L4     9fffb4d+     groute    +24.8      0              --          131         --           34,096
L5     9fffb4d+     groute    +18.6      0              --          200         --           34,096
L6     9fffb4d+     final     +26.4      0              +11.2       281         0            34,096
T1     e8fef45      signoff   +37.2      0              +12.0       212         0            34,096
=====  ===========  ========  =========  =============  ==========  ==========  ===========  ======================

A commit with + ran with later uncommitted changes of the flow (of the RTL for
L6); with - it ran the RTL of the commit before. WNS and TNS are core_clk's, the only clock that
was ever short: the lane clocks keep over 600 ps and ring_clk over 3 ns.
G3 to G7 are global-route trials on F12's trees, and G3T is G3 on the trees
of F13. E1 is release 1.1, the ECO on F13's final database, whose incremental
global route reports no overflow count. N1 to N13 are the floorplans of
release 1.2 (overflow after the repair on global routes, hold where the stage
reports it), and N13 is the one kept. N14 is the sign-off of release 1.2 from
a clean checkout, whose layout equals N13's, with sign-off's figures. S1 and S2 are
release 1.3, the ECO on N14's final database: S1 the first layout, which
missed the slew limit and had two faulty lanes, and S2 the one kept. S3 is
``make signoff`` from a clean checkout, whose release 1.3 layout equals S2's,
with sign-off's figures of 1.3; its runs of 1.2 and 1.1 were stopped. S4
ran those two on S3's clone (releases 1.2 and 1.1, in that order), and
sign-off's release mode on fresh clones of 3cfc3b8 for releases 1.3 and 1.1.
K7 is ``make signoff`` of release 1.3 alone, as one call from a clean
checkout. L1 to L6 are layouts of release 1.4 on release 1.2's floorplan with
regions added for placement (L1's overflow is its congestion report's count,
its log having been overwritten), L3 is the one kept, and L6 is L3's scripts
on a netlist that was not kept. T1 is ``make signoff`` of release 1.4 from a
clean checkout, whose layout equals L3's. K1 to K6, the bench at other core periods, its logs before and
after its counts were derived from the period, and the mutant draws, measure
no layout and are in ``026-core-clock-rate.rst``.

=====================================  =====================================
Record                                 Decided
=====================================  =====================================
001-first-synthesis.rst                cell count, HISTOGRAMS kept at 3
002-placement-scan-sum.rst             scan pair-sum stage, mapper, popcount
003-placement-repair.rst               placement bars weak cells, setup repair
004-workload-throughput.rst            release on row credits alone
005-mutants.rst                        tests for surviving mutants
006-clock-trees.rst                    core trunk, gates at taps, RAM leaves
007-routing.rst                        RAM pin columns off the M5 tracks
008-signoff.rst                        the first whole sign-off run
009-synthesis-cells.rst                high effort, synchronizers in place
010-gatesim-random-start.rst           bench waits for the resets
011-power-grid.rst                     straps on M5 to M9, M6 over RAMs
012-clock-pin-slew.rst                 RAM and gate buffers, lane roots
013-global-route-overflow.rst          blockages round the deskew RAMs
014-signoff-clean-checkout.rst         the whole sign-off, SIGNOFF PASS
015-global-route-zero.rst              overflow causes, G3 not kept on F13
016-mutant-tests.rst                   core_clk stop, damaged markers
017-proofs-and-models.rst              lane lock mutant proved, aligned window
018-clock-skew-definition.rst          skew defined, measured at SS and FF
019-clock-tree-margin.rst              gates by location, early branch delays
020-release-signoff.rst                the release's whole sign-off, SIGNOFF PASS
021-repeated-marker-rule.rst           rule of 1.1, window model, bench cases
022-release-1.1-eco.rst                the ECO of release 1.1 and both sign-offs
023-release-1.2-floorplans.rst         floorplan of release 1.2, N13 kept
024-release-1.2.rst                    release 1.2 against 1.1, its sign-off
025-release-1.3-eco.rst                release 1.3 in spare cells, repeaters
026-core-clock-rate.rst                bench counts from the period, window
027-release-1.4.rst                    release 1.4, its bench parts, L3 kept
=====================================  =====================================
