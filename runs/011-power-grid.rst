Power grid for the static drop
==============================

Runs: sign-off's ir figures on run F7, drop analysis in the layout tool on
F7's placed DEF with sign-off's powers and layer resistances (about 3 minutes
a trial, calibrated to match sign-off on F7), then two layouts judged with
``signoff run --only ir,grid`` and one with ``--only drc,routing,lvs``.

F7 failed the drop limit and the deck::

   FAIL  ir   drop/VDD: 4.2367 % (at most 2.5), 29.7 mV at u_front.g_lane[2].u_deskew.u_ram.u_macro
              drop/VSS: 4.453 % (at most 2.5), 31.2 mV at _087127_ (48.87, 29.97)
   FAIL  drc  rule/M7.W.2: 74 of 'Max. horizontal width of M7 : 640nm'
              rule/V6.S.1-2-3: 816 of 'Min. spacing between V6 : 45nm'

Split by layer, most of the drop was on M6. The 0.288 um M6 straps carried
each RAM's current sideways for up to 10 um to M9 straps 21.6 um apart (up to
3.7 mA and 16.9 mV in one segment), with M5 next and then the RAMs' own M4
pins. The RAMs draw 132 of the 161.5 mW, because sign-off adds the
specification's RAM power to that of the kit's Liberty view. The other hot
spots were rail ends beside the RAM halos that were fed from one side only,
where a large clock buffer drew about 85 uA along 4.7 um of rail. Both DRC
rules came from the one via stack from M6 to M9, which landed wide M7 pads and
packed V6 cuts at the kit's default pitch.

We sized each layer from the current density (6.3 A/mm2 on average, about 40
over the RAMs) and the drop of a strap fed from both ends, which grows with
the square of the span between the straps above. With M7 at 5.4 um, M8 and M9
at 10.8 um and M6 at 5.4 um over the RAMs each layer costs 1 to 3 mV, about
10 mV in all against the 17.5 mV allowed. M5 at 3.6 um keeps a rail end
within 3.6 um of a strap. Each layer now joins the next one up, with cut
pitches of 0.078 um from V6 to V7 and 0.114 um on V8.

==========================================  ========  ========
Trial (layout tool's analysis on F7)        VDD %     VSS %
==========================================  ========  ========
F7 as built                                 4.24      4.45
M7 added, M8/M9 at 10.8 um, M6 at 5.4 um    2.92      3.24
same with M5 at 5.4 um                      1.70      1.46
same with M6 back to 10.8 um                1.82      1.63
same with M5 at 2.7 um                      1.22      1.63
M6 at 5.4 um over the RAMs only             1.35      1.08
same with M5 at 3.6 um (kept)               1.48      1.09
==========================================  ========  ========

Sign-off on the kept grid, built on F7's placement: ir passed with 1.35% on
VDD (9.45 mV at a histogram RAM) and 1.09% on VSS; grid 7 of 7; routing 6 of
6; lvs 7 of 7; drc found no rule beyond those that stock blocks break too (on
its 80 sampled windows of 396). Detailed routing stayed clean, and the flow's
setup slack was +32.2 ps against +30.1. The straps cost routing room: global
route ended with 138 tracks over the adjusted capacity on 137 edges, 65 of
them on M6, against 57 before. The grid warns that eight rails just outside
the RAM halos have no via up; their drop stayed small in every trial.
