Release 1.1
===========

Command and commit
------------------

A fresh clone of commit 9083ad7 into an empty folder, ``build/`` an empty
folder, and HOME empty::

   make signoff THREADS=4 PNR_THREADS=4 SIGNOFF_JOBS=8     # 53 min 30 s, exit 2
   make handoff THREADS=4                                  # 3 min 44 s, exit 0

One call rebuilt release 1.0's levels (synthesis, both layouts to GDS, the
partition's views), signed them off, ran every project check on them, then
patched a copy of the sources, synthesized the patched top, built the ECO
on release 1.0's routed top, signed it off and ran every project check on
the ECO layout. It exits 2 only because the clock check of the ECO layout
fails on the partition clock-pin spread, which stands in
``signoff/pending``. The layouts and figures equal those recorded in
``runs/signoff.csv``, so every record check compared and passed. The ECO
is described in ``runs/eco-1.1.rst``.

``make handoff`` wrote the 16 views of each level, the top's from the ECO
layout and its sign-off run, and read each packaged SDC back on the
packaged views with the signed-off worst slacks. Both manifests name
commit 9083ad7 and the verdict PASS.

Sign-off
--------

::

   SIGNOFF PASS rx_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS nene_rx: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS nene_rx-eco: 31 passed; not applicable: lock, rebuilt, faults

The clone lay outside the workspace that holds the specification's locked
limits, so the lock item had nothing to compare there. ``signoff lock`` in
the working checkout gave ``LOCK PASS``, and a run of
``signoff/nene_rx_eco.toml --only lock`` there passed the lock item under
the name ``nene_rx-eco``.

Project checks
--------------

On release 1.0's layouts every check passed, with the figures of
``runs/release-1.0.rst``. On the ECO layout::

   flat timing in func at ss_100C_1v60: 7 items, 0 failed      setup +1.067 ns
   flat timing in shift at ss_100C_1v60: 7 items, 0 failed
   flat timing in func at ff_n40C_1v95: 7 items, 0 failed      hold +0.087 ns
   flat timing in shift at ff_n40C_1v95: 7 items, 0 failed
   port budgets in func at ss_100C_1v60: 7 items, 0 failed
   port budgets in shift at ss_100C_1v60: 3 items, 0 failed
   clock check at ss_100C_1v60: 9 items, 1 failed
     FAIL pin_match: partition clk pins within 0.107 ns of each other, limit 0.10
     PASS core_insertion: 4.424 ns from the clk port to u_ctrl/u_es/state[2]$_DFFE_PN0P_/CLK, budget 6.00
     PASS skew: 0.549 ns between u_linebuf1/u_ram/clk1 (3.875) and u_ctrl/u_es/state[2]$_DFFE_PN0P_/CLK (4.424), limit 0.80
   clock check at ff_n40C_1v95: 4 items, 0 failed
   utilization check of rx_lane: 2 items, 0 failed
   utilization check of nene_rx: 5 items, 0 failed
   standby_power_ratio_pct 12.8
   xstate_unknown_outputs_rtl 0, xstate_unknown_outputs_synth 0, xstate_unknown_outputs_layout 0
   scan_flops 9066, scan_chains_intact 20 (chain 1: 651 flops, 42 more than in release 1.0)
   good test=reset_master RESET_PORTS PASS: 46 master resets, 463 cycles, 84 ports (21 in each of 4 lanes)

Flat timing and the port budgets ran over all four instances against set
v2, which holds. Each check first failed, as it must, on its input broken
on purpose, in both passes.

Surviving mutants of release 1.0
--------------------------------

Each survivor of release 1.0's draws now has a test, or an argument where
no port of the level can see it.

.. list-table::
   :header-rows: 1

   * - survivor
     - test or argument
     - in this run
   * - ``rx_lane`` 0, dec8b10b.sv:46, an unused 6b code in symbol 3
     - ``line_faults`` sends one, and LINK must count an error word
     - caught
   * - ``rx_lane`` 1, link.sv:61, no K check in symbol 2
     - ``line_faults`` puts a K27.7 word in symbol 2, and the line must
       leave whole
     - caught
   * - ``rx_lane`` 8 and 101, stats.sv:97, ``es_busy``
     - the partition bench ``tb/rx_lane_tb.sv`` checks ``es_busy`` cycle by
       cycle
     - caught
   * - ``rx_lane`` 93, stats.sv:241, ``es_rd_data`` during a sweep
     - the partition bench checks that ``es_rd_data`` holds the last reply
     - caught
   * - ``nene_rx`` 96, stats.sv:158, address moved while a readout waits
     - the interface document says the address is taken with the request;
       the partition bench moves it while a readout waits, and the design
       review argues that the top never moves it
     - survives at the top, as argued
   * - ``nene_rx`` 29, lane_output.sv:38, ``sts_tap`` without reset
     - design review argument; the project's reset-port check catches it
     - survives at the top, as argued

Draws in this run: ``rx_lane`` 30 of 30 and 20 of 20, ``nene_rx`` 29 of 30
and 19 of 20, ``nene_rx-eco`` 29 of 30 and 20 of 20. The partition bench
is an extra bench, which a ``--release`` run does not count.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - release 1.1 top (ECO)
   * - setup slack at ss (ns)
     - +1.530
     - +1.068
   * - hold slack, worst corner (ns)
     - +0.093
     - +0.087
   * - flat timing, setup ss / hold ff (ns)
     - +1.233 / +0.093
     - +1.067 / +0.087
   * - clock skew, flat (ns)
     - 0.377
     - 0.549
   * - partition clock pins apart at ss (ns)
     - 0.067
     - 0.107, over 0.1
   * - cell area (um2)
     - 151,450
     - 156,020
   * - ``scan_phase_error_codes``
     - 27.25
     - 1.40
   * - scan at dwell 1,024 (cycles)
     - 33,824
     - 40,436

The partition's figures are those of release 1.0.

Not run or open
---------------

- The partition clock-pin spread of the ECO layout, in
  ``signoff/pending``.
- The bench runs seed 1 only. Seeds 2 to 6 of the long scans, outside
  sign-off, gave up to 1.95 codes.
- No bench case sets standby during a scan or starts a scan right after
  another.
