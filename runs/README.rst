Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (ss 1.60 V 100 C, 5% derate, 0.4 ns setup uncertainty) for setup
and at the fast corner for hold, from the stage named. Placement figures
use estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial-1
     - 53fa976
     - ``rx_lane``
     - detailed placement
     - +1.32
     - 0
     - -0.09 (before the tree)
     - 0
     - not routed
     - 408,118 (49% of the core)
     - ``trial.rst``
   * - trial-1
     - 53fa976
     - ``nene_rx``
     - detailed placement
     - +0.58
     - 0
     - -0.14 (before the tree)
     - 0
     - not routed
     - 4,330,212 (62% of the core)
     - ``trial.rst``
   * - pass-1
     - 46fc944
     - ``rx_lane``
     - GDS, whole sign-off
     - +2.310
     - 0
     - +0.052
     - 0
     - 0
     - 121,453 cells (49.4% of the core)
     - ``pass1.rst``
   * - pass-1
     - 46fc944
     - ``nene_rx``
     - GDS, whole sign-off
     - +1.739
     - 0
     - +0.076
     - 0
     - 0
     - 142,976 cells (62.1% of the core)
     - ``pass1.rst``
   * - pass-2
     - 4baf655
     - ``rx_lane``
     - GDS, SIGNOFF PASS
     - +1.457
     - 0
     - +0.091
     - 0
     - 0
     - 121,579 cells (49.4% of the core)
     - ``pass2.rst``
   * - pass-2
     - 4baf655
     - ``nene_rx``
     - GDS, whole sign-off, 28 passed
     - +2.429
     - 0
     - +0.112
     - 0
     - 0
     - 141,140 cells
     - ``pass2.rst``
   * - pass-3
     - 4baf655
     - ``nene_rx``
     - GDS, SIGNOFF PASS (31 passed)
     - +2.429
     - 0
     - +0.112
     - 0
     - 0
     - 141,140 cells
     - ``pass2.rst``
