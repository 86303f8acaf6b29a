Release 2.0
===========

Release 2.0 is commit 0ad94d9: the 90 MHz grade of the block, release 1.2's
RTL and held bench at a core clock of 11.111 ns, with partition budget set
v3, the scan retiming flops beside the west-edge ports and the layout
changes of ``runs/grade-2.0.rst``.

The release run: a fresh clone of 0ad94d9, placed so that the lock item is
judged, with an empty ``build/`` and an empty HOME, ran
``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8``, which exited 0
after 39 min 25 s::

    SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN nene_rx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
        goals cell_area_um2 fail 1.4483e+05 (at most 1.3e+05)
        goals grade_cell_area_um2 pass 1.4483e+05 (at most 1.466e+05)
        goals top_power_mw pass 12.757 (at most 13.5)
        goals period_ns pass 11.111 (at most 11.111)
    check check-repair-cells: OPEN, listed in signoff/pending

The lock item passed at both levels, and every record figure matched
``runs/signoff.csv``, which ``signoff run --record`` had written at both
levels on the layouts of an earlier clone of the same flow (commit
cd47675, whose run failed only the record item and, through it, the top's
levels item). The only open items are release 1.2's goal on the top's cell
area and the top's repair-cell count, both listed in ``signoff/pending``.
Every other project check passed, and the grade's own goals are met.

Before and after
----------------

Release 1.2's figures come from run release-1.2 at 75 MHz, release 2.0's
from this run at 90 MHz. Repair cells are counted by
``scripts/repair_cells.py``. Power by group is the sum over sign-off's
instance table (``power/instances.tsv``), cells sorted by kind: clock tree
buffers and gates, flops and latches, and the rest.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 75 MHz
     - release 2.0, 90 MHz
   * - setup slack at ss: ``rx_lane`` / top / flat
     - +1.443 / +1.660 / +1.234 ns
     - +1.138 / +1.034 / +0.475 ns
   * - hold slack at ff: ``rx_lane`` / top / flat
     - +0.091 / +0.007 / +0.019 ns
     - +0.066 / +0.058 / +0.006 ns
   * - flat hold slack at ss
     - +0.310 ns
     - +0.141 ns
   * - ``fe_`` inputs / outputs taken of 6.0 ns
     - 5.906 / 5.737 ns
     - 5.791 / 5.658 ns
   * - north inputs / outputs taken
     - 1.207 / 1.004 ns of 3.333
     - 1.257 / 0.738 ns of 2.778
   * - scan inputs / outputs taken
     - 1.175 / 0.451 ns (16.0 in ``shift``)
     - 6.784 / 5.295 ns of 7.5 in ``func``
   * - cell area: ``rx_lane`` / top
     - 120,653 / 139,625 um2
     - 122,640 / 144,825 um2
   * - placed cells (fill and taps aside): ``rx_lane`` / top
     - 11,511 / 12,664
     - 11,919 / 13,202
   * - synthesized cells: ``rx_lane`` / top
     - 9,211 / 6,169
     - 9,614 / 6,178
   * - repair cells of the top, all (limit 4,172)
     - 6,638
     - 7,361
   * - slew, capacitance and fanout buffers
     - 1,799
     - 1,334
   * - placement and setup rebuffering
     - 3,503
     - 3,930
   * - hold cells
     - 163
     - 630
   * - clock tree
     - 268
     - 282
   * - port buffers
     - 767
     - 776
   * - rebuilt logic, antenna buffers and ties
     - 138
     - 409
   * - power at the workload: ``rx_lane`` / the whole block
     - 19.15 / 110.85 mW
     - 22.60 / 128.95 mW
   * - ``rx_lane``: clock / sequential / combinational, and the statistics
       macro's own view (sign-off adds 3 mW for it)
     - 3.47 / 6.17 / 2.35 mW, macro view 4.16 mW
     - 4.19 / 7.41 / 3.01 mW, macro view 4.99 mW
   * - top's own power (``power_mw - macro_power_mw``)
     - 10.75 mW
     - 12.76 mW (goal 13.5)
   * - top: clock / sequential / combinational
     - 5.65 / 4.03 / 1.07 mW
     - 6.68 / 4.82 / 1.26 mW
   * - standby standard-cell power, share of full load
     - 3.57 of 60.89 mW, 5.9%
     - 4.34 of 74.02 mW, 5.9%
   * - insertion to the latest sink / in a partition at ss
     - 4.208 / 2.290 ns
     - 4.516 / 2.442 ns
   * - skew over the flat design at ss
     - 0.447 ns
     - 0.519 ns
   * - partition clock pins apart at ss, latest pin
     - 0.042 ns, 1.759 ns
     - 0.028 ns, 1.734 ns
   * - static IR drop, worst rail: ``rx_lane`` / top
     - 0.034% / 0.333%
     - 0.038% / 0.373%
   * - partition utilization
     - 49.3%
     - 49.5%
   * - wire length: ``rx_lane`` / top
     - 0.520 / 1.835 m
     - 0.517 / 1.847 m

The top's own power rose by 18.7%, under the 20% of the higher clock,
although it has 467 more hold cells. The repair cells that fell are the
slew buffers (the routed margin of 20% in place of 40%); those that rose
are the hold cells, which the routed step now pads on sign-off's
extraction, and the setup rebuffering of the shorter period. The top's
mean register clock arrival moved from 4.00 to 4.34 ns at ss.

Paths that the grade was expected to miss
-----------------------------------------

Read in this run's sign-off timing of each level at ss:

- ``rx_lane``: the worst setup paths are the statistics unit's counters
  (+1.138 ns) and the timing unit's compressed sums (+1.141 ns). The gain
  step into the stage-4 accumulators and the scan input into the error
  counter are not among the five worst. Flat, the worst inside the four
  instances is +1.137 ns.
- The top: the worst path is an ``ol_`` output at +1.034 ns. The readout
  state into ``s_axi_rdata`` has +1.675 ns (+1.866 ns at 75 MHz), and the
  master reset's recovery into the farthest bank +3.690 ns, now that its
  synchronizer stands in the middle of the top. The ``scan_out`` ports
  start at flops beside them and are not among the worst paths.
- The 40-input sums and the 24-bit integrator inside the 6-cycle loop keep
  their stages, and the loop latency is 6 cycles (bench figure).
- The statistics and line-buffer macros' half-cycle reads rest on the
  typical views and pass as estimates.

Checks
------

The project's checks, from the run's log::

    check check-grade: PASS
    check flat-timing: PASS
    check port-budgets: PASS
    check check-clock: PASS
    check check-utilization: PASS
    check check-repair-cells: OPEN, listed in signoff/pending
    check check-power: PASS          standby_power_ratio_pct 5.9
    check check-xstate: PASS         0 unknown at RTL, synthesis and layout
    check check-scan: PASS           scan_chains_intact 20
    check check-reset-ports: PASS

Scan capture
------------

With the ``func`` constraints, ``axi_clk`` at the ``clk`` rate and this
run's extraction at ss, read once in a session of the router's timer, the
read round trip from ``read_addr`` through ``u_lane_if3`` into
``s_axi_rdata`` had +0.217 ns at 11.111 ns and +2.439 ns at 13.333 ns. The
AXI input ports fail that clock, as expected, since they keep 12.0 ns
outside. No check repeats this.

Hand-off
--------

``make handoff`` in the same clone exited 0 after 3 min 32 s. Both manifests
name commit 0ad94d9, with the verdicts PASS (``rx_lane``) and OPEN
(``nene_rx``). The packaged constraints carry the grade's period
(``create_clock -period 11.111``), the partition's Liberty is written at
ss, tt and ff, one corner a session, and every packaged constraint set
read back the signed-off slacks.

Not checked
-----------

The reset-value bench counts in ordinary sign-off runs only; at a release
(``--release``) the top's all-modules draw would be 28 of 30. Scan capture
was measured once, as above. Metal density is not checked, as before.
