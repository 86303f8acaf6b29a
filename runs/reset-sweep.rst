Reset in a statistics sweep
===========================

A lane's statistics unit steps a class counter through the sweep that
follows each dwell, and the counter wraps to 0 at the end. With the
master reset removed from that counter every bench run on 4edb021 still
passed: ``signoff run --only design,bench`` gave 15 of 15 items at
``nene_rx`` and at ``rx_lane``. The bench simulator starts every flop at 0, and no run asserted ``rst_n``
while a sweep was part-way through, so the counter was always 0 when the
reset came.

We added two cases and stated the outcome in the interface document
(Requests that meet, ``rst_n`` during a lane's dwell, sweep or clear).

- The top bench's master reset run (da9a658) starts a dwell-16 scan of
  lane 0 and takes the first segment's offset from ``fe_pi_code``. The
  reset is timed so that the lanes' reset copy asserts at the sweep's
  middle class (offset + 31 edges at 16 classes, + 27 at eight). After the
  release the lane is cleared and scanned on random words, and steps 0
  and 1 are read back against the statistics model. Every class of step
  0 must have hits; the fewest were 14 at 16 classes and 33 at eight.
- The partition bench (655c3de) cuts a sweep in each cycle from the
  dwell's last word to ``es_done`` (22 cuts at 16 classes, 14 at eight)
  and a clear at 25 cycles (24 at eight). After each release it reads a
  fresh dwell's step back whole, or after a cut clear checks word 0 after
  a full clear.

The fault is ``tests/faults/stats_sweep_class_reset.patch``, planted at
every level. ``signoff run --only faults`` on bfc131e, 4 to 6 threads:

.. code-block:: text

   rx_lane      PASS  faults  1 of 1 items passed, 119 s
   rx_lane_c8   PASS  faults  1 of 1 items passed, 120 s
   nene_rx      PASS  faults  9 of 9 items passed, 391 s
   nene_rx_c8   PASS  faults  1 of 1 items passed, 165 s

   caught by bench:run/test=reset_master: BENCH FAIL (11 errors), after:
   ERROR  230229.5 ns: lane 0 codes: taps 031493c8 ref 32 ctle 8 pi 76 expected, taps 031493c8 ref 32 ctle 8 pi 12 seen
   ERROR  277844.4 ns: the offset of segment 0 (step 0) is not resolved
   ERROR  284245.0 ns: statistics word 8: 0 counted, 22 read back (dwell start 7 edges after the offset)
   ERROR  284245.0 ns: 24 of 32 statistics words differ from the model for every dwell alignment

The partition bench fails on the fault too, with 130 errors at 16 classes
and 30 at eight, the first ``readout of word 32: 0000000b expected,
00000000 seen``. It also fails with the clear's address counter left
without its reset, a fault that was tried once and is not in the
configurations.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 4edb021
     - bfc131e
   * - bench runs with the fault, top bench
     - 12 of 12 pass
     - ``reset_master`` fails
   * - ``reset_master`` run, 16 / 8 classes
     - 18,867 / 18,339 cycles
     - 26,238 / 24,888 cycles
   * - partition bench, 16 / 8 classes
     - 3,073 / 2,713 cycles
     - 23,995 / 13,137 cycles
   * - partition bench coverage, lines and branches
     - 99.573% / 99.522%
     - 99.573% / 99.522%
   * - CI
     - 24 of 24, 13.5 min (on 344ba1d)
     - 24 of 24, 10.8 min

Not checked: the top case makes one cut and catches the fault only within
7 cycles of its aim at 16 classes and 3 at eight. Its first error is the
interpolator code returning early, because the cut sweep is short, and a
fault that skipped classes without shortening the sweep is not shown to
fail on the counts alone. Clears are cut at sampled cycles. The words of
the cut command are left free by the interface document and are not
checked, and the partition bench checks its outputs' reset values only
while ``rst_n`` is low.
