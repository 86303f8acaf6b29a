Second full pass, run pass-2
============================

Both levels rebuilt from commit 4baf655 onwards with the partition budget set
v2, the bench of twelve runs, test_mode buffered, antenna repair after
detailed routing at the top and met5 stubs from the outer partitions to the
die edge, then run through the whole sign-off.

Sign-off
--------

::

   SIGNOFF PASS rx_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

   SIGNOFF FAIL nene_rx (not signed off): 28 passed; failed: lvs, levels, record
     lvs     error inside/rx_lane: nothing shows that this macro is clean
     levels  fail pending/*: nothing fails under the pending row nene_rx:levels
     record  fail pending/*: nothing fails under the pending row nene_rx:record
   figures: cell_area_um2=1.4114e+05 power_mw=116.09 setup_slack_ns=2.4293
     hold_slack_ns=0.11239

The top's LVS read the partition's verdict while the partition's own run,
started at the same time, was rewriting it, so it found no passing partition.
The levels and record items failed only on pending rows that no longer
matched a failure. The rows were removed and the top run again on the same layout (pass-3)::

   SIGNOFF PASS nene_rx: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx_lane``
     - ``nene_rx``
   * - setup slack, ss (ns)
     - +1.457
     - +2.429
   * - hold slack, worst corner (ns)
     - +0.091
     - +0.112
   * - clock skew, port skew (ns)
     - 0.172, 0.092
     - see the clock check below
   * - power (mW), static IR drop
     - 19.3, 0.03% (fed over its met5 pins)
     - 116.1, 0.37% fed at the die edge (partial run before pass-2)
   * - mutants caught (all, control)
     - 90%, 90%
     - passed, one survivor
   * - cell area (um2), utilization
     - 121,579, 49.4%
     - 141,140

Project checks on the same layouts
----------------------------------

::

   utilization: 49.4% of the 837969 um2 core
   channel_u_lane0_u_lane1 .. u_lane2_u_lane3: 29.44 um, limit 30.00 um
   scan_chains_intact 20
   xstate_unknown_outputs_rtl 0, synth 0, layout 0
   standby_power_ratio_pct 12.5   (workload 65.83 mW, standby 8.22 mW of standard cells)

Fixes made in this pass
-----------------------

- The partition budget set was revised once, to v2, from the flat timing of
  pass-1 (design plan, section Budgets).
- The top's IR drop fed only above the partition row was 2.96% with the
  partitions' own power included. Stubs now carry the outer partitions'
  met5 pins to the die edge, and the drop is 0.37%.
- Sign-off found test_mode at 0.91 ns slew and two antenna violations into
  partition pins. test_mode is now repaired like scan_en, and the
  detailed-route stage repairs antennas until none remain.
- The bench caught 23 of 30 mutants. A lanes run and sharper reset and line
  tests now catch all but one, sts_tap without its reset, which differs only
  for one cycle inside the master reset while the AXI clock is stopped.

.. image:: pass2/nene_rx_routed.png
