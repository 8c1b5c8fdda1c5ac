Release 1.2 floorplans at global route
======================================

Runs: ``make release12-groute`` at 8 threads on the synthesis of the patched
sources, N1 to N13, each judged at global route. Every figure below is from
that stage: overflow as gcell edges over the adjusted capacity, first on the
repaired placement and then after the repair on global routes, and core_clk
setup after that repair. The scripts of each run were the committed ones of
88bb7a1 or their earlier forms in the working tree. Each run repeats exactly
at 8 threads. The picture of each floorplan that the record keeps shows the
units of its placed database with the overflowing gcells of its first global
route in black.

Release 1.0 leaves the four matchers, 3,300 um2 of cells, at the free east
end, 134 to 168 um from their tag RAMs (median distance of their registers
from the RAM's pin edge), and its global route ends at 101 / 80 edges. The
derivation of the three floorplans is in the specification's section on
release 1.2.

N1: tag row between the clusters
--------------------------------

The third cluster moves to 0.9W, the four tag RAMs take the 143 um between the
clusters with a channel at each RAM's pins, and each matcher is held in a
region at its channel during global placement. The deskew RAMs take the
nearest column that no other RAM uses, which put lanes 1 and 2 into matcher
channels.

The regions first ran to 15 um under the top edge, 45% full, and the lanes,
the release controller and the register ring were left a 15 um band: 779
edges, at the two deskew RAMs in the channels. Sized at 65% they ended at 67
to 73 um: 293 edges, at the top of the regions, where every matcher's wires
leave. At 50%, near the 45% to 55% that the block reaches after placement,
they end at 78.6 to 80.5 um: 99 / 67 edges, setup +40.6 ps. The matchers'
registers now sat 27 to 32 um from their RAMs. With the 800 spare cells of
that time, 94 / 68.

.. image:: 023-n1-congestion.png

The remaining gcells lie at lane 2's deskew RAM, which stands in the double
channel inside matcher 2's region: the hot nets there are the east
histogram's scan engine (52), matcher 2 (51), lane 2's receive path (50),
the ring (31) and the release controller (28). The RAM's column blocks M2 and
M4 from 59 to 87 um, so the wires along the block crowd the band above it.

N2: deskew RAMs against the north edge
--------------------------------------

To open the band from 58 to 71 um for the wires along the block, each deskew
RAM moved up against the north edge. The first form put the RAMs of lanes 1
and 2 under their own pin rows (461 / 422 edges). Beside the pin rows, as
meant, it gave 600 / 530, and 475 / 471 with the spares. The RAMs now stand
in the band where the lanes' receive logic and the release controller's
wires run, and the overflow doubled at lanes 1 and 2. The database of this
floorplan was not kept, so it has no picture here.

N3: deskew RAMs outside the tag row
-----------------------------------

The deskew RAMs stay 12 um below the north edge as in N1, but none stands in
the tag row's span: lanes 2 and 3 take the two channels of the east cluster,
lane 2's RAM 73 um east of its pins. 50 / 42 edges, setup +27.5 ps, the
lowest of every run.

.. image:: 023-n3-congestion.png

The gcells left are above the regions of matchers 0 and 1, where the east
histogram's scan engine (50 nets), the two matchers (46 and 43) and the ring
(20) cross. The east scan engine sits 115 um west of its cluster, pulled by
the trigger and the ring. In N3 lane 1's receive logic stands 100 um west of
its pins, under lane 0's, because the ring and the trigger take the room
under lane 1's pins, and the row buffer stands 110 um east of the record
pins.

Changes on N3
-------------

===== ================================================================ ============ ===========
Run   Change                                                           Edges        Setup (ps)
===== ================================================================ ============ ===========
N3    as above                                                         50 / 42      +27.5
N4    row buffer and output stage held in the band under the tag row   148 / 146    +18.6
N5    matcher regions at 60%                                           112 / 71     +20.5
N6    regions for the lanes under their pins and for the scan engines  111 / 91     +30.6
N7    regions for the lanes alone                                      413 / 304    +18.0
N8    regions for the scan engines alone                               71 / 63      +16.5
N9    lane 0's RAM outboard as the rule says, islands of 21 spare      54 / 41      +39.3
      cells placed clear of every keep-out
N10   N9 with regions for the lanes                                    78 / 46      +20.1
N11   N10 with the row buffer held about the record pins               83 / 55      +21.0
N12   N11 with that region inside the tag row's span                   93 / 70      +14.9
N13   N10 with lane 2's RAM facing lane 3's RAM                        107 / 75     +19.1
===== ================================================================ ============ ===========

N4 to N8 ran before lane 0's RAM moved outboard. Each change moved the
placement enough to move the hot spots, and none took the count below N3's.

N9 fails only the lanes' rule of the floorplan check, since its lanes stand
41 to 104 um from their pins (medians). N10 brings them to 22 to 27 um, and lane 2's
deskew RAM then fails the check's rule that a RAM's pin edge faces its cells
(its cells' centre lies 4.7 um behind it). N11 moved the row buffer to the
record pins and pushed two loops of histogram 0 behind their RAMs, and N12
one loop of histogram 2. N13 turns lane 2's RAM to face lane 3's RAM across
the channel where the logic of both sits, and passes every rule.

N13 is the floorplan of release 1.2: every unit stands by the RAMs and pins
that it serves, which the lowest count (N3, N9) does not give. Its global
route ends at 107 / 75 edges, against 101 / 80 for release 1.0, and the goal
of no overflow is not met. Of the 75 edges, M2 holds 39, M4 31 and M6 37
before repair (``GRT-0096``). They gather above the regions of matchers 1
and 2 under lane 2's region, at the trigger and scan logic west of lane 1's
RAM, and along the record pins.

.. image:: 023-n13-congestion.png

Lines of N13::

   [INFO GRT-9010] 107 gcell edges exceed the adjusted capacity by 107 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (287.3, 6.8) (289.6, 9.1) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 75 gcell edges exceed the adjusted capacity by 75 tracks; all have free tracks.

Every overflowing edge still has free tracks, and the router cleared them all
(0 violations after detailed routing, as in release 1.0). What remains is
the crowding where the units' regions meet: the lanes' bands along the north
edge, the matchers' regions in the middle and the output stage along the
south pins leave the trigger, the register ring and the release controller
the gaps between them, and their wires to every unit cross those gaps. The
next step would be regions for those three units as well, sized and placed
from their wires, which was not tried.
