Project checks on both products (run checks-c8)
===============================================

The project's checks, the simulation checks and the hand-off now take the
product's levels from ``PRODUCT``. We ran them on the 16-class layouts and
on the derivative's first layouts (the reviewed outline of run c8-1), each
built at 8 threads. No whole sign-off was run, so the timing, clock and
budget checks read parasitics estimated from the global routes of the final
stage (``CHECK_STAGE=final``). Those figures are estimates and do not stand
in for sign-off's extraction.

On the 16-class product every check report, broken cases included, was
byte for byte the one that the scripts gave before they were generalized,
and the layout from a fresh build matched the one from before the change in
every DEF, the GDS, the netlists and the partition's views.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - ``rx_lane`` / ``nene_rx``
     - ``rx_lane_c8`` / ``nene_rx_c8``
   * - utilization, channels
     - 50.1%, 29.44 um
     - 50.6%, 29.44 um
   * - partition clock pins at ss (limit 2.3 ns, 0.1 ns apart)
     - 2.018 ns, 0.110 ns apart (fails on the estimate)
     - 1.585 ns, 0.052 ns apart
   * - skew over the flat design (limit 0.8 ns)
     - 0.828 ns (fails on the estimate)
     - 0.682 ns
   * - port budgets, taken of 6.0 / 2.778 / 7.5 ns
     - ``fe_`` 5.989 and 5.626, north 1.647 and 0.219, scan 5.524 and 4.225
     - ``fe_`` 5.946 and 5.730, north 1.204 and 0.435, scan 6.011 and 4.862
   * - flat setup at ss, hold at ff (``func``)
     - +0.721 ns, -0.077 ns (hold fails on the estimate)
     - +0.827 ns, -0.033 ns (hold fails on the estimate)
   * - repair cells (release 1.2's 4,172)
     - 7,009 (pending)
     - 6,492
   * - spare area and reach, partition
     - 2,252 um2 (1.84%), 124.8 of 150 um
     - 1,982 um2 (1.89%), 125.4 of 150 um
   * - spare area and reach, top
     - 3,604 um2 (2.49%), 222.3 of 250 um
     - 2,973 um2 (2.04%), 221.3 of 250 um
   * - floorplan at placement
     - 26 and 52 items passed
     - 26 and 52 items passed
   * - standby power
     - 6.1% (4.54 of 74.77 mW)
     - 6.8% (4.47 of 65.59 mW), the bench's standby run fails
   * - four-state reset
     - 0 unknown at RTL, synthesis and layout
     - 0 unknown, ID 0x4E52_3802 read
   * - scan shift
     - 20 chains intact, 8,840 flops
     - 20 chains intact, 7,779 flops
   * - partition ports in reset
     - 516 cycles in four runs
     - 516 cycles in four runs, the bench fails its ID reads

Every broken case failed as it must on both products. The clock and flat
hold misses of the 16-class product were there before the change on the
same estimate, and release 2.2's sign-off passed them (pins 0.005 ns apart,
hold +0.084 ns).

Notes
-----

- The derivative's bench still expects the 16-class ID, so every run that
  reads ``ID`` fails on 0x4E52_3802. The 16-class bench fails its
  ``registers`` run on the ``CLASSES`` register at 0x030, which it still
  reads as unmapped. Coverage and mutants of all four levels stop there.
- The plan sets no repair-cell count for the derivative. Its top fails
  release 1.2's 4,172 as the 16-class top does, and
  ``check-repair-cells-c8`` is not in the pending list.
- The hand-off of all four levels was run from sign-off's parasitics and
  slack checks only, with the run's verdict check relaxed in a copy. The
  partition's constraint sessions read only its statistics macro's view
  until then, and the compare with sign-off failed on the derates of the
  1 kbyte view at ``rx_lane``.

CI
--

``make ci`` from a clean clone, with an empty ``build/`` and HOME, on a
machine that other sign-off runs shared:

.. list-table::
   :header-rows: 1

   * - jobs a source run
     - wall time
     - cores busy on average
   * - 3
     - 30 min 15 s
     - 4.5
   * - 5
     - 24 min 20 s
     - 5.8

The layout, early sign-off and floorplan steps of both products end after
about five minutes. The rest is the four source runs, whose simulator
builds are serial compiles of the top's testbench (7.5 minutes for the
bench alone on a quiet machine), and whose mutant build starts only once
the bench has run. With the benches failing, the mutant runs themselves did
not take place, so a passing bench adds their time.
