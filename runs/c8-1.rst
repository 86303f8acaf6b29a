Eight-class derivative, first layouts (run c8-1)
================================================

Both derivative levels were laid out at 4 threads from the outline that the
review of the plan fixed (b95db32): ``rx_lane_c8`` at 1,104.92 x 544.00 um
and ``nene_rx_c8`` at 4,511.68 x 1,218.56 um. The partition reached GDS
and its views in 19 s, the top in 76 s.

The top's first floorplan stopped on the power grid's connectivity check:

::

    power: 234 strap joints to the partitions
    power: 80 met5 stubs from the outer partitions to the die edge
    [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with
        0 cell and 0 block pins. The largest: (0.000, 548.950) - (3.440, 550.550) um ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

The 234 joints show that findings R30-1 and R30-2 are fixed: every channel
joins its partitions' VDD and VSS pins. The two cut-off pieces were edge
stubs. One met5 VDD pin of ``rx_lane_c8`` runs over the statistics macro
only, from x = 527.28 um to the partition's east edge, and the stub script
gave every pin a stub at both outer partitions. A pin now gets a stub only
where it reaches the partition's edge (36eecd1), and the top then built
with 78 stubs. The 16-class partition's pins all reach both edges.

Sign-off's layout, timing and IR checks (bench, power and goals not run,
since the derivative's bench was not yet adapted) passed at both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx_lane_c8``
     - ``nene_rx_c8``
   * - die area
     - 601,076 um2
     - 5,497,753 um2
   * - cell area
     - 103,811 um2
     - 139,669 um2
   * - utilization
     - 50.6%
     - 61.1%
   * - setup slack, ss
     - +0.846 ns
     - +1.610 ns
   * - hold slack, ff
     - +0.082 ns
     - +0.101 ns
   * - clock skew
     - 0.175 ns
     - 0.386 ns
   * - static IR drop
     - 0.032%
     - 0.341%
   * - partition clock pins, flow's estimate at ss
     -
     - 1.696 to 1.728 ns
   * - spare clusters
     - 22
     - 33

The cell areas set the derivative's ``cell_area_um2`` goals, plus 5%
(837a741). The partition's estimate of 105,000 um2 held to 1.1%. The
project's checks (utilization, budgets, flat timing, clock, spares) were
not yet run on the derivative.
