Clock-pin slew
==============

Runs: three layouts of the clock tree on run F7's placement, each judged
with ``signoff run --only clocks,slack,electrical`` and ``make
check-clocks``, and the slew at every tree pin read from the extracted
wires at SS and FF and from sign-off's parasitics at TT.

The whole sign-off run on F7 failed the clock-pin slew at TT::

   FAIL  clocks  slew/func/TT: 110.59 ps (at most 60), u_analysis.g_hist[1].u_histogram.g_copy[3].u_counter.forward_q[48]$_DFFE_PP_/CLK; 748 of 16359 pins over

Each histogram RAM's leaf had one BUFx16f for both RAM clock pins (about
25 fF each, as much as 40 flops) and the copy's 64 forward flops, which run
the height of the RAM. The RAM now has a buffer of its own beside its clock
pins, and the forward flops are cut by height into four groups of 16, each
with a BUFx8 at its centre. All five buffers take the same input net, so the
forward register and the RAM still share one tree net, one buffer stage
apart.

With that, every register clock pin was under the limit, but a scan of all
tree pins still found 68 pins over 60 ps, all at clock-gate and tree-root
inputs. The lane and ring gates hung on the bare port nets (the ring's
request gate 187 um from its pin, at 178 ps), and one core tap carried 30
register-word gates (94 ps). The lane and ring clocks now enter through a
buffer at the pin, and gates come eight to a buffer placed beside them, with
repeaters every 80 um on long runs.

=====================================  ========  ========  ========  ========
Figure                                 F7        first     second    kept
=====================================  ========  ========  ========  ========
Worst clock-pin slew, TT (ps)          110.6     26.1      26.1      26.0
Tree pins over 60 ps, TT               --        68        1         0
Setup, worst mode and corner (ps)      +38.1     +40.2     +37.1     +29.3
Hold, worst mode and corner (ps)       +12.8     +13.1     +11.1     +13.0
core_clk insertion / skew, SS (ps)     283.4/55.8  --      --        286.8/60.4
=====================================  ========  ========  ========  ========

On the kept tree, clocks passed apart from the two rows still listed as
open, slack 45 of 45 and electrical 13 of 13. The worst tree pin was 57.2 ps
at TT, on an input of a buffer that the tree builder placed in lane 3's tree.
At SS the RAM pins arrive 4 to 16 ps after their forward flops, and every
increment loop path passes. The measured delay from the shared net to the RAM
pins is 38 to 50 ps, against the 35 ps that the script assumes when it picks
the level to hang a RAM from.
