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
   * - lane-band A
     - a783392
     - ``rx_lane``
     - global route, units in a south band
     - +0.97
     - 0
     - not judged
     - 19 edges
     - not routed
     - as pass-2
     - ``lane-band.rst``
   * - top-banks
     - a783392
     - ``nene_rx``
     - global route, banks over their lanes
     - +1.55
     - 0
     - +0.13
     - 3,511 edges
     - not routed
     - 6,976 repair cells
     - ``top-banks.rst``
   * - clock-h
     - a783392
     - ``nene_rx``
     - GDS, H on met5, timing only
     - +2.451
     - 0
     - +0.090
     - 0
     - 0
     - as pass-2
     - ``clock-h.rst``
   * - closing-1
     - 20fe8b2
     - ``rx_lane``
     - GDS, SIGNOFF PASS
     - +1.443
     - 0
     - +0.091
     - 0
     - 0
     - 120,650 (49.4% of the core)
     - ``closing-1.rst``
   * - closing-1
     - 20fe8b2
     - ``nene_rx``
     - GDS, SIGNOFF FAIL (electrical, record)
     - +2.371
     - 0
     - +0.089
     - 0
     - 0
     - 145,670
     - ``closing-1.rst``
   * - closing-2
     - ee66dce
     - ``rx_lane``
     - GDS, SIGNOFF PASS (figures recorded)
     - +1.443
     - 0
     - +0.091
     - 0
     - 0
     - 120,650
     - ``closing-1.rst``
   * - closing-2
     - ee66dce
     - ``nene_rx``
     - GDS, SIGNOFF PASS (figures recorded); standby-power check failed
     - +1.530
     - 0
     - +0.093
     - 0
     - 0
     - 151,450
     - ``closing-1.rst``
   * - release-1.0
     - 92e3e52
     - ``rx_lane``
     - GDS, SIGNOFF PASS, fresh clone
     - +1.443
     - 0
     - +0.091
     - 0
     - 0
     - 120,653 (49.3% of the core)
     - ``release-1.0.rst``
   * - release-1.0
     - 92e3e52
     - ``nene_rx``
     - GDS, SIGNOFF PASS, every project check passed
     - +1.530
     - 0
     - +0.093
     - 0
     - 0
     - 151,450
     - ``release-1.0.rst``, ``flat-timing-1.0.rst``
   * - eco-1.1
     - fcf85f0
     - ``nene_rx-eco``
     - ECO on release 1.0's routed top, SIGNOFF PASS
     - +1.068
     - 0
     - +0.087
     - 0
     - 0
     - 156,020 (641 cells added, 121 removed)
     - ``eco-1.1.rst``
   * - release-1.1
     - 9083ad7
     - ``rx_lane``
     - GDS, SIGNOFF PASS, fresh clone
     - +1.443
     - 0
     - +0.091
     - 0
     - 0
     - 120,653 (49.3% of the core)
     - ``release-1.1.rst``
   * - release-1.1
     - 9083ad7
     - ``nene_rx``
     - GDS, SIGNOFF PASS, every project check passed
     - +1.530
     - 0
     - +0.093
     - 0
     - 0
     - 151,450
     - ``release-1.1.rst``
   * - release-1.1
     - 9083ad7
     - ``nene_rx-eco``
     - ECO to GDS, SIGNOFF PASS, clock-pin spread 0.107 ns pending
     - +1.068
     - 0
     - +0.087
     - 0
     - 0
     - 156,020 (641 cells added, 121 removed)
     - ``release-1.1.rst``, ``eco-1.1.rst``
   * - eco-1.1.1
     - bde3b2e
     - ``nene_rx-eco``
     - ECO with keep-outs beside the clock branches, working build, SIGNOFF PASS, clock pins 0.090 ns apart
     - +1.115
     - 0
     - +0.091
     - 0
     - 0
     - 156,117 (668 cells added, 121 removed)
     - ``eco-1.1.1.rst``
   * - release-1.1.1
     - 5e39bd0
     - ``rx_lane``
     - GDS, SIGNOFF PASS, fresh clone, lock judged
     - +1.443
     - 0
     - +0.091
     - 0
     - 0
     - 120,653 (49.3% of the core)
     - ``release-1.1.1.rst``
   * - release-1.1.1
     - 5e39bd0
     - ``nene_rx``
     - GDS, SIGNOFF PASS, every project check passed
     - +1.530
     - 0
     - +0.093
     - 0
     - 0
     - 151,450
     - ``release-1.1.1.rst``
   * - release-1.1.1
     - 5e39bd0
     - ``nene_rx-eco``
     - ECO to GDS, SIGNOFF PASS, every project check passed, clock pins 0.090 ns apart
     - +1.115
     - 0
     - +0.091
     - 0
     - 0
     - 156,117 (668 cells added, 121 removed)
     - ``release-1.1.1.rst``, ``eco-1.1.1.rst``
   * - 1.2-A
     - 1ac0bf6 and the flow's gate handling
     - ``nene_rx``
     - GDS, sign-off slack, electrical, clocks and power
     - +1.76 (router's extraction)
     - 0
     - +0.10
     - 0
     - not run
     - 146,677
     - ``top-1.2.rst``
   * - 1.2-J
     - 640b5c7 without the routed hold step
     - ``nene_rx``
     - GDS, sign-off slack and electrical; hold misses 4 ends by up to 0.028 ns
     - +1.660
     - 0
     - -0.028
     - 0
     - not run
     - 139,282
     - ``top-1.2.rst``
   * - 1.2-J4
     - 640b5c7
     - ``nene_rx``
     - GDS, whole sign-off but the partition's levels (scratch folder)
     - +1.660
     - 0
     - +0.007
     - 0
     - 0
     - 139,625
     - ``top-1.2.rst``
   * - 1.2-L2
     - 640b5c7 with no placement repair kept and smaller slew margins
     - ``nene_rx``
     - GDS, sign-off slack and electrical; ``fe_`` inputs over budget
     - +0.567
     - 0
     - +0.017
     - 0
     - not run
     - 138,338
     - ``top-1.2.rst``
   * - release-1.2
     - 75c9dcc
     - ``rx_lane``
     - GDS, SIGNOFF PASS, fresh clone, lock judged
     - +1.443
     - 0
     - +0.091
     - 0
     - 0
     - 120,653 (49.3% of the core)
     - ``release-1.2.rst``
   * - release-1.2
     - 75c9dcc
     - ``nene_rx``
     - GDS, SIGNOFF OPEN (goal on cell area), every project check passed but the listed repair-cell count
     - +1.660
     - 0
     - +0.007
     - 0
     - 0
     - 139,625
     - ``release-1.2.rst``, ``top-1.2.rst``
   * - grade-E1
     - de7c2ea + trial
     - ``rx_lane``
     - GDS, sign-off timing
     - +0.902
     - 0
     - +0.076
     - 0
     - 0
     - 122,122
     - ``grade-2.0.rst``
   * - grade-E1
     - de7c2ea + trial
     - ``nene_rx``
     - GDS, sign-off timing; scan hop 6.35 ns
     - +0.686
     - 0
     - +0.034
     - 0
     - 0
     - 152,121
     - ``grade-2.0.rst``, ``budgets-2.0.rst``
   * - grade-E2
     - de7c2ea + trial
     - ``nene_rx``
     - GDS, sign-off timing; slew 1.539 ns on the forwarded clock
     - +0.716
     - 0
     - -0.078 (removal, ``shift``)
     - 0
     - 0
     - about 140,200
     - ``grade-2.0.rst``
   * - grade-E3
     - de7c2ea + trial
     - ``nene_rx``
     - GDS, sign-off timing
     - +0.523
     - 0
     - -0.823 (removal, ``shift``)
     - 0
     - 0
     - 140,447
     - ``grade-2.0.rst``
   * - grade-E5
     - de7c2ea + trial
     - ``nene_rx``
     - GDS, sign-off timing
     - -0.032 (recovery)
     - -0.439
     - +0.030
     - 0
     - 0
     - 145,593
     - ``grade-2.0.rst``
   * - grade-E7
     - de7c2ea + trial
     - ``nene_rx``
     - GDS, sign-off timing; tie net at 1.009 ns of slew
     - +0.896
     - 0
     - +0.029
     - 0
     - 0
     - 143,373
     - ``grade-2.0.rst``
   * - grade-E9
     - de7c2ea + trial
     - ``nene_rx``
     - GDS, sign-off timing; long nets on met3 to met5, not kept
     - +0.541
     - 0
     - +0.080
     - 0
     - 0
     - 144,053
     - ``grade-2.0.rst``
   * - grade-E10
     - de7c2ea + trial
     - ``nene_rx``
     - GDS, sign-off timing
     - +1.282
     - 0
     - +0.0002
     - 0
     - 0
     - 141,364
     - ``grade-2.0.rst``
   * - grade-E11
     - de7c2ea + trial
     - ``nene_rx``
     - GDS, sign-off timing; not kept
     - +0.203
     - 0
     - +0.053
     - 0
     - 0
     - 144,731
     - ``grade-2.0.rst``
   * - grade-E12
     - de7c2ea + trial
     - ``nene_rx``
     - GDS, sign-off timing
     - +1.034
     - 0
     - +0.058
     - 0
     - 0
     - 144,825
     - ``grade-2.0.rst``
   * - release-2.0
     - 0ad94d9
     - ``rx_lane``
     - GDS, SIGNOFF PASS, fresh clone, lock judged
     - +1.138
     - 0
     - +0.066
     - 0
     - 0
     - 122,640 (49.5% of the core)
     - ``release-2.0.rst``
   * - release-2.0
     - 0ad94d9
     - ``nene_rx``
     - GDS, SIGNOFF OPEN (release 1.2's goal on cell area), every project check passed but the listed repair-cell count
     - +1.034
     - 0
     - +0.058
     - 0
     - 0
     - 144,825
     - ``release-2.0.rst``, ``grade-2.0.rst``
   * - spares-S1
     - 0ad94d9 + trial
     - both
     - global placement of release 2.0 with a lattice of spares; the top's reach failed (281.1 um of 250)
     -
     -
     -
     -
     -
     - 2,803 / 3,854 of spares
     - ``spares-2.1.rst``
   * - spares-S2
     - 0ad94d9 + trial
     - ``nene_rx``
     - detailed placement; spare flops resized at the clock stage, reach 259.2 um
     -
     -
     -
     -
     -
     - 3,241 of spares
     - ``spares-2.1.rst``
   * - spares-R1
     - a1c68ce
     - ``rx_lane``
     - GDS, full sign-off; failed the record only
     - +1.486
     - 0
     - +0.080
     - 0
     - 0
     - 127,206 (2,252 of spares)
     - ``spares-2.1.rst``
   * - spares-R1
     - a1c68ce
     - ``nene_rx``
     - GDS, full sign-off; failed the old cell goal and the record; H off its band, pins 0.087 ns apart
     - +1.042
     - 0
     - +0.101
     - 0
     - 0
     - 147,296 (3,333 of spares)
     - ``spares-2.1.rst``
   * - spares-R2
     - 863c437
     - both
     - GDS, full sign-off with ``--record``; every project check passed but the listed repair cells
     - +1.486 / +1.482
     - 0
     - +0.080 / +0.100
     - 0
     - 0
     - 127,206 / 145,946
     - ``spares-2.1.rst``
   * - release-2.1
     - f9627ac
     - ``rx_lane``
     - GDS, SIGNOFF PASS, fresh clone, lock judged
     - +1.486
     - 0
     - +0.080
     - 0
     - 0
     - 127,206 (50.1% of the core), 2,252 of spares
     - ``release-2.1.rst``
   * - release-2.1
     - f9627ac
     - ``nene_rx``
     - GDS, SIGNOFF OPEN (release 1.2's goal on cell area), every project check passed but the listed repair-cell count
     - +1.482
     - 0
     - +0.100
     - 0
     - 0
     - 145,946, 3,513 of spares
     - ``release-2.1.rst``, ``spares-2.1.rst``
   * - eco-2.2-trial-2
     - e9d2e8d
     - ``nene_rx`` (ECO)
     - detailed route; slews up to 2.53 ns on the router's estimates, the first design (lock from the partition pins) dropped
     - not read
     - not read
     - -0.12 (``event_held[4]`` to ``IRQ_STATUS[4]``)
     - 14 gcell edges before the congestion passes
     - 0
     - 145,946, 0 cells added
     - ``eco-2.2.rst``
   * - eco-2.2-trial-7
     - 987b01e
     - ``nene_rx`` (ECO)
     - sign-off with release 2.1's bench; the review found the clock H rerouted (pins 0.069 ns apart), a clock on a non-leaf net and 498 rerouted nets
     - +1.235
     - 0
     - +0.073
     - 0
     - 0
     - 145,946, 0 cells added
     - ``eco-2.2.rst``
   * - eco-2.2-trial-10
     - 4d1be41
     - ``nene_rx`` (ECO)
     - sign-off: every check passed but the bench (release 2.1's), the listed area goal and the record; H kept, pins 0.005 ns apart, 192 nets rerouted
     - +1.200
     - 0
     - +0.084
     - 0
     - 0
     - 145,946, 0 cells added
     - ``eco-2.2.rst``
   * - eco-2.2-signoff
     - 88af3c5
     - ``nene_rx`` (ECO)
     - sign-off with the patched bench: 30 passed, open on release 1.2's area goal, record not yet written
     - +1.200
     - 0
     - +0.084
     - 0
     - 0
     - 145,946, 0 cells added
     - ``eco-2.2.rst``
   * - release-2.2
     - 24b0b31
     - ``nene_rx`` (ECO)
     - GDS, SIGNOFF OPEN (release 1.2's goal on cell area), every project check passed but the listed repair-cell count and the ECO's spare reach; ``rx_lane`` SIGNOFF PASS and ``nene_rx`` OPEN as in release 2.1
     - +1.200
     - 0
     - +0.084
     - 0
     - 0
     - 145,946, 0 cells added, 34 spares used
     - ``release-2.2.rst``
   * - fold-1
     - bda5df2
     - ``nene_rx``
     - sign-off of the folded top with release 2.1's flow: failed on the top's own power (14.011 mW), skew 0.754 ns
     - +0.896
     - 0
     - +0.097
     - 0
     - 0
     - 149,686
     - ``fold-3.0.rst``
   * - fold-2
     - bda5df2 and a trial tree setting
     - ``nene_rx``
     - sign-off slack, clocks and power with ``-max_skew 0.25`` on the top's trees: 13.597 mW, not kept
     - +0.191
     - 0
     - +0.038
     - 0
     - not run
     - not read
     - ``fold-3.0.rst``
   * - base-3.0
     - 67be6e5
     - ``nene_rx``
     - sign-off slack, clocks and power with release 2.1's flow on the class-count RTL: 13.296 mW, skew 0.531 ns
     - +1.284
     - 0
     - +0.085
     - 0
     - not run
     - not read
     - ``top-3.0.rst``
   * - c8-1
     - 36eecd1
     - ``rx_lane_c8``
     - GDS; sign-off layout, timing and IR checks passed, bench not run
     - +0.846
     - 0
     - +0.082
     - 0
     - 0
     - 103,811 (50.6% of the core)
     - ``c8-1.rst``
   * - c8-1
     - 36eecd1
     - ``nene_rx_c8``
     - GDS; sign-off layout, timing and IR checks passed, bench not run; first floorplan stopped on an edge stub
     - +1.610
     - 0
     - +0.101
     - 0
     - 0
     - 139,669
     - ``c8-1.rst``
   * - top-3.0
     - d811f63
     - ``nene_rx``
     - GDS, sign-off: every layout group passed; bench, coverage, mutants, gatesim and levels fail on the register test at 0x030, record on release 2.1's figures; clock and spare checks passed
     - +1.036
     - 0
     - +0.101
     - 0
     - 0
     - 143,957 cells
     - ``top-3.0.rst``
   * - pre-3.0
     - e2c3b44
     - ``rx_lane`` and ``rx_lane_c8``
     - GDS, sign-off logic, layout, timing and decks: all passed
     - +0.767 / +1.218
     - 0
     - +0.088 / +0.044
     - 0
     - 0
     - 123,951 / 104,403 cells
     - ``release-3.0.rst``
   * - pre-3.0
     - e2c3b44
     - ``nene_rx`` and ``nene_rx_c8``
     - GDS, same groups: all passed but ``nene_rx_c8`` lvs, which wanted the partition's own run; CI's spare check at scan failed on ``rx_lane_c8``
     - +0.610 / +1.400
     - 0
     - +0.101 / +0.099
     - 0
     - 0
     - 146,861 / 140,458 cells
     - ``release-3.0.rst``
   * - release-3.0
     - 129dae5
     - ``rx_lane`` and ``rx_lane_c8``
     - whole sign-off: SIGNOFF PASS at both
     - +0.767 / +1.218
     - 0
     - +0.088 / +0.044
     - 0
     - 0
     - 123,951 / 104,403 cells
     - ``release-3.0.rst``
   * - release-3.0
     - 129dae5
     - ``nene_rx``
     - whole sign-off: SIGNOFF OPEN on the listed cell-area goal; project checks pass but the listed repair cells and check-power (bench judged the AXI outputs too early on the netlist)
     - +0.610
     - 0
     - +0.101
     - 0
     - 0
     - 146,861 cells
     - ``release-3.0.rst``
   * - pre-3.1
     - f6207a9
     - ``nene_rx`` and ``nene_rx_c8``
     - GDS, whole sign-off with release 3.0's bench: layout, timing and deck groups passed; bench groups, levels and faults failed on the old bench and partition reports; ``nene_rx`` over its power goal (13.588 mW)
     - +1.089 / +1.312
     - 0
     - +0.102 / +0.101
     - 0
     - 0
     - 145,710 cells at ``nene_rx``
     - ``release-3.1.rst``
   * - clock-3.1
     - cfcbfdc
     - ``nene_rx``
     - GDS with ``clkbuf_4`` to ``clkbuf_16`` in the tree list; sign-off parasitics, slack, electrical, clocks and power passed
     - +0.778
     - 0
     - +0.102
     - 0
     - 0
     - 147,197 cells
     - ``release-3.1.rst``
   * - c8-3.1
     - a300fad
     - ``nene_rx_c8``
     - GDS with ``clkbuf_4`` to ``clkbuf_16``: sign-off passed, but the project's port budgets (``fe_`` inputs 6.567 of 6.0 ns) and flat hold in shift (-0.019 ns) failed; with ``clkbuf_16`` alone both passed
     - +1.394
     - 0
     - +0.101
     - 0
     - 0
     - 139,874 cells
     - ``release-3.1.rst``
   * - release-3.1
     - a300fad, b35c2ea
     - ``rx_lane`` and ``rx_lane_c8``
     - whole sign-off on release 3.0's layouts: SIGNOFF PASS at both
     - +0.767 / +1.218
     - 0
     - +0.088 / +0.044
     - 0
     - 0
     - 123,951 / 104,403 cells
     - ``release-3.1.rst``
   * - release-3.1
     - a300fad, b35c2ea
     - ``nene_rx`` and ``nene_rx_c8``
     - whole sign-off: SIGNOFF OPEN at ``nene_rx`` on the listed cell-area goal, SIGNOFF PASS at ``nene_rx_c8``; project checks pass but ``nene_rx``'s listed repair cells
     - +0.778 / +1.312
     - 0
     - +0.102 / +0.101
     - 0
     - 0
     - 147,197 / 139,195 cells
     - ``release-3.1.rst``
   * - reset-sweep
     - bfc131e
     - all four
     - ``--only faults``: the sweep class counter's lost reset caught by the master reset run at each level; CI 24 of 24
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``reset-sweep.rst``
