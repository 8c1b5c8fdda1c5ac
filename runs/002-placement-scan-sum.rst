Placed core_clk misses in the scan engine
=========================================

Run: ``make place`` at commit 9703f69 with the output-stage fix, 8 threads.

core_clk missed by 97 ps at 33 endpoints after placement (SS, 5% OCV, 10% on the
RAMs, placement parasitics, ideal clocks). Every miss but four ran from a
copy's forward-hit flop to the scan engine's four-copy sum::

   -97.0 g_hist[2].u_histogram.g_copy[2].u_counter.forward_hit_q -> u_scan.sum_low[23]
   -12.0 g_slot[2].u_matcher.start_epoch_q[468] -> u_popcount.group_count_q[73]
    -2.8 g_copy[2].u_mapper.shifted_q[4] -> hit_bin[0]

The forward select of four 64-bit words (64 loads on one flop) and a 34-bit
four-input add shared one cycle. We added a register for the sum of each facing
pair of copies, gave the scan its own copies of the forward-hit flop, found the
mapper's leading one in five halving steps, split the matchers' closed-tag
count into three stages and registered the trigger range test. The scan starts
its reads two cycles earlier, so a visit keeps its length.

=======  ===========  ===========================================
Run      core WNS     remaining worst path
=======  ===========  ===========================================
before   -97.0 ps     forward_hit_q -> scan sum
1        -7.1 ps      scan_forward_q -> pair sum
4        +6.1 ps      trigger stream -> range_over_q
5        +10.9 ps     popcount -> stale count
6        -90.3 ps     total_q -> balance_q, a weak inverter on a long wire
=======  ===========  ===========================================

Run 6 changed only a matcher counter, yet an unrelated path moved by 100 ps.
That is the subject of the next record.
