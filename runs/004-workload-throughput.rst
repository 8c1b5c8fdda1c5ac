Throughput after an allowed stall
=================================

Run: bench ``+test=workload``, seed 1, Verilator, at commit 3896351.

The workload printed ``FIGURE records_per_cycle 3.938`` against the
specification's 4.0. After an 8-cycle stall of record_ready, record_valid fell
for one cycle in the sixth cycle after ready rose, while rows were still waiting
in the deskew RAMs. A registered copy of ready had stopped the release during
the stall although row credits were free, so the row buffer held too few rows to
cover the five edges from release to the pin. A 16-cycle stall did not show it.

The release is now stopped by its four row credits alone, which the release
pipeline model shows to be enough to keep the skid buffer from overflowing.

==========================  =========  =========
Figure                      before     after
==========================  =========  =========
records_per_cycle           3.938      4.000
lost_records                0          0
scan_cadence_ns             2042.2     2042.2
counted_losses              0          0
==========================  =========  =========

The same change let the expected marker address move at every passed check;
before it, the second check after any alignment always failed and realigned.
No bench run lasts two marker periods, so no run showed that fault.
