Mutants and the first better tests
==================================

Runs: ``signoff run signoff/mapusa_htg.toml --only mutants,coverage`` at commit
9cedf80, then ``--only mutants`` with the improved bench.

The first draw caught 18 of 30 mutants over all modules (the bar is 26) and 14
of 20 in control logic (the bar is 14). Coverage passed at that point (lines
and branches over 90%). Among the survivors, a forward select of histogram 2
stuck on (every read after an increment forwarded) showed that histogram 2's
bins were never read back, and the reset synchronizers' test bypass was never
run with test_mode high.

We extended the matcher, histogram, ring and align runs and added two runs,
``+test=lock`` (the lock rules header by header against a model of them) and
``+test=test_mode`` (test_mode high, scan_en low, resets reaching the logic
directly).

=====================  ========  ========
Draw                   before    after
=====================  ========  ========
all modules, of 30     18        27
control logic, of 20   14        20
bench runs             10        12
bench time             6.7 s     7.9 s
=====================  ========  ========

Three survivors remain and are listed as weaknesses of the bench:

* ``htg_lane_lock.sv:20``, bit 1 of the window count inverted: worked by hand
  (no proof run), the count still reaches 63 on the 64th block of each window,
  so we believe it changes no output.
* ``htg_sync.sv``, lane 0's synchronized read pointer bit stuck at 0: only the
  elastic buffer's overflow flag reads it, and within the specification the
  core never stops popping, so the flag cannot set. A test would need a
  stopped core clock.
* ``htg_lane_receive.sv:39``, a marker byte's distance bit stuck at 0: it shows
  only on a damaged marker that must be rejected, with two or three wrong bits
  in that byte. Each try costs a marker period of 33 us, and the bench does not
  yet predict the block that such a marker spoils in the descrambler.
