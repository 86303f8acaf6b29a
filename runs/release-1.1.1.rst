Release 1.1.1
=============

Command and commit
------------------

A fresh clone of commit 5e39bd0, beside the
workspace's copy of the locked limits, with ``build/`` an empty folder and
HOME empty::

   make signoff THREADS=4 PNR_THREADS=4 SIGNOFF_JOBS=8     # 54 min 51 s, exit 0
   make handoff THREADS=4                                  # 3 min 3 s, exit 0

One call rebuilt release 1.0's levels (synthesis, both layouts to GDS, the
partition's views), signed them off, ran every project check on them, then
patched a copy of the sources, synthesized the patched top, built the ECO
on release 1.0's routed top, signed it off and ran every project check on
the ECO layout. The clone lay where the lock item could compare the
configurations with the locked limits, and it passed at every level. The
layouts and figures equal those recorded in ``runs/signoff.csv``, so every
record check compared and passed. The ECO is described in
``runs/eco-1.1.1.rst``.

``make handoff`` wrote the 16 views of each level, the top's from the ECO
layout and its sign-off run, and read each packaged SDC back on the
packaged views with the signed-off worst slacks. Both manifests name
commit 5e39bd0 and the verdict PASS.

Sign-off
--------

::

   SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nene_rx: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS nene_rx-eco: 32 passed; not applicable: rebuilt, faults
   PASS  lock         2 of 2 items passed       (rx_lane and nene_rx; 1 of 1 at nene_rx-eco)
   PASS  record       22 of 22 items passed     (23 of 23 at nene_rx-eco)
   PASS  goals        5 of 5 items passed       (nene_rx-eco: cells_added 668, at most 700;
                                                 bench_scan_phase_error_codes 1.6, at most 2)
   PASS  frozen       5 of 5 items passed       (nene_rx-eco: 668 added, 121 removed, 0 moved,
                                                 0 resized, 2,456 nets rerouted)

Project checks
--------------

On release 1.0's layouts every check passed, with the figures of
``runs/release-1.0.rst``. On the ECO layout::

   flat timing in func at ss_100C_1v60: 7 items, 0 failed      setup +1.116 ns
   flat timing in shift at ss_100C_1v60: 7 items, 0 failed
   flat timing in func at ff_n40C_1v95: 7 items, 0 failed      hold +0.091 ns
   flat timing in shift at ff_n40C_1v95: 7 items, 0 failed
   port budgets in func at ss_100C_1v60: 7 items, 0 failed     fe_ inputs 5.905, outputs 5.751 of 6.0 ns
   port budgets in shift at ss_100C_1v60: 3 items, 0 failed
   clock check at ss_100C_1v60: 9 items, 0 failed
     PASS pin_match: partition clk pins within 0.090 ns of each other, limit 0.10
     PASS partition_insertion: 2.311 ns from the clk pin of u_lane1 to its latest sink, budget 3.50
     PASS core_insertion: 4.391 ns from the clk port to u_ctrl/u_es/dwell_words[7]$_DFFE_PN0P_/CLK, budget 6.00
     PASS skew: 0.515 ns between u_linebuf1/u_ram/clk1 (3.876) and u_ctrl/u_es/dwell_words[7]$_DFFE_PN0P_/CLK (4.391), limit 0.80
   clock check at ff_n40C_1v95: 4 items, 0 failed
   utilization check of rx_lane: 2 items, 0 failed
   utilization check of nene_rx: 5 items, 0 failed
   standby_power_ratio_pct 12.8
   xstate_unknown_outputs_rtl 0, xstate_unknown_outputs_synth 0, xstate_unknown_outputs_layout 0
   scan_flops 9066, scan_chains_intact 20
   good test=reset_master RESET_PORTS PASS: 46 master resets, 463 cycles, 84 ports (21 in each of 4 lanes)

Flat timing and the port budgets ran over all four instances against set
v2, which holds. Each check first failed, as it must, on its input broken
on purpose, in both passes.

Mutant draws in this run: ``rx_lane`` 30 of 30 and 20 of 20, ``nene_rx`` 29
of 30 and 19 of 20, ``nene_rx-eco`` 29 of 30 and 20 of 20. The survivor of
both top draws is ``sts_tap`` without its reset (``lane_output.sv:38``),
argued in the design review and caught by the reset-port check, and the
second survivor of ``nene_rx``'s control draw is release 1.0's survivor 96,
also argued there. Coverage of the ECO's RTL is 99.4% of lines and 98.9% of
branches.

``runs/signoff.csv`` holds the figures of this run: the record check
compared every figure with it and passed, and the run's figures equal the
file's to its six digits. The layout picture ``release-1.1.1/nene_rx_routed.png``
is the ECO layout's picture from this run, scaled to 1,400 pixels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - release 1.1 top (ECO)
     - release 1.1.1 top (ECO)
   * - setup slack at ss (ns)
     - +1.530
     - +1.068
     - +1.115
   * - hold slack, worst corner (ns)
     - +0.093
     - +0.087
     - +0.091
   * - flat timing, setup ss / hold ff (ns)
     - +1.233 / +0.093
     - +1.067 / +0.087
     - +1.116 / +0.091
   * - clock skew, flat (ns)
     - 0.377
     - 0.549
     - 0.515
   * - partition clock pins apart at ss (ns)
     - 0.067
     - 0.107, over 0.1
     - 0.090
   * - cells added, removed, moved
     - none
     - 641, 121, 0
     - 668, 121, 0
   * - nets rerouted (sign-off's count)
     - none
     - 2,317
     - 2,456
   * - cell area (um2)
     - 151,450
     - 156,020
     - 156,117
   * - ``scan_phase_error_codes`` (seed 1)
     - 27.25
     - 1.40
     - 1.60
   * - scan at dwell 1,024 (cycles)
     - 33,824
     - 40,436
     - 40,516

The partition's figures are those of release 1.0.

Scan phase error over the seeds
-------------------------------

Sign-off runs the bench at seed 1. The ``lanes`` run at seeds 2 to 6 ran
outside sign-off, on the bench of commit f0f1c46 (the release's bench),
with ``+seed=N`` added to that run's arguments in a scratch configuration
(``signoff run ... --only design,bench``), one run a seed.

.. list-table::
   :header-rows: 1

   * - seed
     - ``scan_phase_error_codes``
     - run
   * - 1
     - 1.60
     - this run (sign-off bench)
   * - 2
     - 1.45
     - bench-eco-G3-seed2
   * - 3
     - 1.40
     - bench-eco-G3-seed3
   * - 4
     - 1.85
     - bench-eco-G3-seed4
   * - 5
     - 1.65
     - bench-eco-G3-seed5
   * - 6
     - 1.50
     - bench-eco-G3-seed6

The worst, 1.85 at seed 4, is within the 2-code goal but close to it. The
scans started at once after a scan (design review, F3) gave the worst of
seeds 1 and 4. Their first segments reached 0.85 and 1.10 codes at seed 1
and at most 1.00 over seeds 2 to 6, so their worst came in later
segments.

Not run or open
---------------

- Seeds 2 to 6 ran outside sign-off.
- Standby cleared during a scan, and the review's findings F2, F5, G1, G2
  and G4, have no bench case.
- The scans started at once after a scan have no length check, since their
  command is a burst of writes; the re-track check covers them.
- CI runs the bench of release 1.0's configurations; the ECO's bench, with
  the new cases, runs only in ``make signoff``.
