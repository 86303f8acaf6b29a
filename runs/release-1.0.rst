Release 1.0
===========

Command and commit
------------------

A fresh clone of commit 92e3e52 into an empty folder, ``build/`` an empty
folder, and HOME empty::

   make signoff THREADS=4 PNR_THREADS=4 SIGNOFF_JOBS=8     # 32 min 48 s, exit 0
   make handoff THREADS=4

Synthesis, both layouts to GDS, the partition's views, sign-off of both
levels and every project check ran in that one call. The layouts came out
identical to those of closing-2 (the same figures to the last digit), so
``runs/signoff.csv``, recorded from closing-2, held and the record check
passed.

Sign-off
--------

::

   SIGNOFF PASS rx_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS nene_rx: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone lay outside the workspace that holds the specification's locked
limits, so the lock item had nothing to compare there. ``signoff lock`` in
the working checkout at the same commit gave ``LOCK PASS`` (2 of 2 files
equal). The partition's LVS verdict was read by the top's LVS from the
same run, as the levels check requires.

Project checks
--------------

::

   flat timing in func at ss_100C_1v60: 7 items, 0 failed
   flat timing in shift at ss_100C_1v60: 7 items, 0 failed
   flat timing in func at ff_n40C_1v95: 7 items, 0 failed
   flat timing in shift at ff_n40C_1v95: 7 items, 0 failed
   port budgets in func at ss_100C_1v60: 7 items, 0 failed
   port budgets in shift at ss_100C_1v60: 3 items, 0 failed
   clock check at ss_100C_1v60: 9 items, 0 failed
   clock check at ff_n40C_1v95: 4 items, 0 failed
   utilization check of rx_lane: 2 items, 0 failed
   utilization check of nene_rx: 5 items, 0 failed
   standby_power_ratio_pct 12.8
   xstate_unknown_outputs_rtl 0, xstate_unknown_outputs_synth 0, xstate_unknown_outputs_layout 0
   scan_chains_intact 20
   good test=reset_master RESET_PORTS PASS: 46 master resets, 463 cycles, 84 ports (21 in each of 4 lanes)

Each check first failed, as it must, on its input broken on purpose
(``check-*-bad``): the late lane for flat timing and the clock, the delayed
``fe_`` outputs and bypassed retiming flop for port budgets, the lost macro
and the wide channel for utilization, a tight limit for power, the broken
netlists for four-state reset and scan, and the patch without ``sts_tap``'s
reset for the reset ports.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx_lane``
     - ``nene_rx``
   * - setup slack at ss (ns)
     - +1.443
     - +1.530
   * - hold slack, worst corner (ns)
     - +0.091
     - +0.093
   * - flat timing, setup ss / hold ff (ns)
     - +1.233 / +0.093, over all four instances
     -
   * - cell area (um2), utilization
     - 120,653, 49.3% of the core
     - 151,450, 62.3% of the core with the partitions and macros
   * - die area (um2), goal
     - 847,413, at most 850,000
     - 7,014,407, at most 7,050,000
   * - power at tt on the workload (mW)
     - 19.15
     - 115.96 (SRAMs at 3 mW each, an estimate)
   * - static IR drop, VDD / VSS
     - 0.024% / 0.034%, limit 1.0%
     - 0.372% / 0.345%, limit 2.0%
   * - insertion, skew, partition pin match at ss (ns)
     - 2.309 inside the partition
     - 4.230, 0.377, 0.067
   * - coverage, lines / branches
     - 99.6% / 99.0%
     - 99.4% / 98.7%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - standby power
     -
     - 12.8% (8.42 of 65.98 mW of standard cells)
   * - bench figures
     - loop latency 6 cycles
     - line 120 cycles

Not run, or not judged
----------------------

- The lock item inside the release run (see above).
- Metal density and fill. The block carries no metal fill, which the chip
  adds and checks.
- The insides of the SRAMs in DRC and LVS, which are the kit's cells and
  taken as black boxes.
- SRAM timing at ss and ff and SRAM power, which rest on the typical-only
  views and are estimates.
- The top's mutant survivor, ``sts_tap`` without its reset, which cannot be
  seen at the top's ports and is caught by the reset-port check.
