Gate-level histogram runs from a random start
=============================================

Runs: the bench's histogram run on the RTL and on both netlists of run F7,
from zero, from all ones and from random start states (Verilator seeds 1, 2,
3 and 5), then ``signoff run --only bench,gatesim`` with the changed bench.

The whole sign-off run on F7 failed the histogram run on both netlists::

   FAIL  gatesim  synth/test=histogram: fails from seed1, ones: ERROR: 22112.997 ns read of 10d gave opcode 14
                  final/test=histogram: fails from seed1, seed2, ones

The RTL run from all ones failed in exactly the same way, at the same times,
so the cell and RAM models played no part. The waves showed the cause in the
bench. Its ring monitor collected beats from the first ring_clk edge, before
the ring reset had cleared the east output register. From all ones that
register held valid with 0xFFFFFFFF, which the monitor queued as a reply with
opcode 15 and tag 0xFF. When the request sequence number came round to 0xFF
at 31,033 ns, the bench took that stale beat as the reply at once, in the
same time step as the request. The real reply then waited in the queue for
the next use of the tag, 256 requests later, and every result in between was
off by one reply. The seed 1 failure follows the same pattern with a beat
that decodes to opcode 14.

A second bench fault showed at Verilator seed 5 on the RTL. At time 0 both
record_valid and the synchronized core reset were 1, so the bench took a beat
on the first core edge, before the reset synchronizer had acted.

Fixes in the bench:

* The ring monitor collects nothing until ring_rst_n has been low for two
  ring edges, and the record stream is judged only after core_rst_n has been
  low for two core edges.
* A reply still queued under a tag that is taken again is now an error, and a
  run with any such reply fails.

The new check was seen to fail once with the ring gating taken out ("reply
ffffffff was never claimed" at 31,033 ns, then "1 ring replies were never
claimed").

=========================================  ==============  ===============
Run                                        Old bench       New bench
=========================================  ==============  ===============
RTL, histogram, from all ones              fail            pass
RTL, histogram, Verilator seed 5           fail, 0.19 ns   pass
RTL, 12 runs x zero, ones, seeds 1 2 3 5   not run         72 of 72 pass
sign-off bench                             20 of 20        20 of 20
sign-off gatesim                           2 items fail    96 of 96 runs pass
=========================================  ==============  ===============

Not run with the new bench: coverage, mutants and the four-state reset
check; the whole sign-off run repeats them. The sign-off bench check runs the
RTL from zero only, so a fault of this kind shows first at gate level.
