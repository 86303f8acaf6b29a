Top layouts of release 3.0
==========================

Release 3.0 takes the timing-unlock interrupt into the RTL, so the top is
laid out again from its own netlist instead of taking the change in metal.
With release 2.1's flow unchanged, a first relayout (from the netlist before
the class-count merge) moved the top's figures far more than seven flops
explain: the top's own power went to 14.011 mW against 13.431 mW in release
2.2, the clock skew to 0.754 ns against 0.422 ns, and the hold cells to 710
against 413. These runs found the causes on the netlist of commit 67be6e5,
which has the CLASSES register as well, and fixed them in the clock stage.
The first relayouts, fold-1 and fold-2, are described in ``fold-3.0.rst``.

Each run rebuilt the top from the same placement at 8 threads. The clock
stage figures are the flow's own. The routed figures come from the open
extractor's SPEF of the routed DEF at ss, timed with the constraints'
derates, and the cell counts from ``scripts/repair_cells.py``. Sign-off
figures come from ``signoff run --only slack,clocks,electrical,power``.

Causes
------

The relayout of 67be6e5 with the flow unchanged (run base-3.0) already showed the
H delayed by one cell, its partition pins at 1.844 to 1.864 ns at the clock
stage against 1.640 to 1.656 ns in release 2.1. Three causes stood behind
the later clock, the skew and the hold cells, and a fourth behind the
hold margin at sign-off:

- The balance step delayed the branches of the H whenever a top tree came
  later than the partitions' mean register arrival, though the roots are
  then delayed to that mean plus the route lead. The line tree came 0.137 ns
  after the mean, inside the 0.2 ns lead, and one cell on each branch moved
  the partitions and every top tree 0.2 ns later.
- The tree builder put the root of the core tree 500 um west of its driver
  in the channel (at x = 2131 um, against 2647 um in release 2.1), drawn by
  the register file, so the branches to the east banks grew long. It laid
  them, and the buffers of the banks' gated trees, in the three rows between
  the partitions and their banks. Against the open extractor, the placement
  estimate gives a clock net there about 40% less capacitance (median of the
  21 such nets of run t5) and a clock net above the banks 5% less (75 nets).
  In run t1 the branches to ``u_lane_if2`` and ``u_lane_if3`` came up to
  0.45 ns later after routing than the tree had been balanced for, and the
  west ones 0.2 ns::

    clknet_2_3__f_clk_core   0.137 pF estimated, 0.222 pF extracted (y 681 um)
    clknet_leaf_2_clk_core   0.184 pF estimated, 0.280 pF extracted (y 684 um)
    clknet_1_0_0_clk_core    0.201 pF estimated, 0.234 pF extracted (y 771 um)

- The route lead of 0.2 ns was measured in pass-2, when the routed H came
  0.39 ns later than estimated and the top's trees 0.28 ns. With the rows
  above the partitions kept free, the H comes 0.10 ns later and the top's
  trees 0.23 to 0.33 ns (core, axi, line), so the trees ended 0.3 ns behind
  the partitions' registers. Of the 384 ends under the routed hold margin in
  run base-3.0, 309 were hops from a lane into its bank, whose registers the
  core tree clocked 0.2 ns after the lane's at ff.
- The routed step read the constraints before the extraction, so the port
  budgets counted from the register that looked nearest the mean clock
  arrival without parasitics, ``u_lane_if3/lane_ctl_align_en``, which the
  extraction puts 0.29 ns after the mean at ss. Sign-off counts from
  ``u_lane_if2/sts_err_count[10]``. Ports padded to 0.10 ns against the
  first kept 0.05 ns at sign-off (``s_axi_awvalid`` into ``write_ready`` in
  ``shift`` at ff).

Fix
---

- The branches are delayed only for a top tree later than the partitions'
  mean plus the lead (commit 1abb0fc).
- The three rows over each partition hold placement blockages while the
  trees are built and balanced (commit 7dacf5f).
- The route lead is -0.1 ns, from the routed growth above (commit f281278).
  The branches then take one delay cell for the line tree's own depth.
- The routed step reads the constraints again once the extraction is in,
  before it pads hold (commit d811f63).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock stage: partition pins (ns)
     - routed: partition pins / flat spread (ns)
     - hold cells
     - clock cells
     - cell area (um2)
     - sign-off or result
   * - base-3.0
     - flow unchanged
     - 1.844 to 1.864
     - 2.078 to 2.125 / 4.211 to 4.796
     - 439
     - 307
     - 147,685
     - skew 0.531, setup +1.284, hold +0.085, power 13.296 mW (clock 7.049)
   * - t1
     - branch delay against the mean plus the lead
     - 1.645 to 1.661
     - 1.829 to 1.865 / 3.950 to 4.814
     - 570
     - 300
     - 149,949
     -
   * - t2
     - t1 with a lead of 0
     - 1.846 to 1.866
     - 2.063 to 2.132 / 4.007 to 4.731
     - 277
     - 302
     -
     -
   * - t3
     - t1, each bank on a root of its own on its lane's branch, over the pin
     - 1.648 to 1.663
     - 1.814 to 1.945 / 3.918 to 4.529
     - 123
     - 314
     -
     - rejected: branches off met5
   * - t4
     - t3 with the banks' delay cells behind their root
     - 1.648 to 1.663
     - 1.836 to 1.918 / 3.935 to 4.497
     - 130
     - 314
     -
     - rejected: branches off met5
   * - t5
     - t1, each bank's root beside its lane's buffer of the H
     - 1.657 to 1.677
     - 1.903 to 1.905 / 4.034 to 4.691
     - 210
     - 323
     -
     -
   * - t6
     - t5 with the rows over the partitions blocked
     - 1.657 to 1.678
     - 1.751 to 1.780 / 3.860 to 4.417
     - 113
     - 349
     - 147,693
     -
   * - t7
     - t6 with a lead of -0.1 ns
     - 1.659 to 1.681
     - 1.773 to 1.790 / 3.758 to 4.139
     - 44
     - 340
     - 147,495
     - skew 0.363, setup +0.427, hold +0.102, power 13.835 mW (clock
       7.603); rejected
   * - tA
     - t1 with the rows over the partitions blocked
     - 1.645 to 1.662
     - 1.722 to 1.789 / 3.832 to 4.514
     - 408
     - 282
     - 148,318
     -
   * - t9
     - tA with a lead of -0.1 ns (f281278)
     - 1.847 to 1.866
     - 2.068 to 2.107 / 4.001 to 4.448
     - 95
     - 283
     - 143,976
     - skew 0.426, setup +1.036, hold +0.051, power 12.924 mW (clock 6.723)
   * - t10
     - t9 with a lead of +0.05 ns
     - 1.645 to 1.662
     - 1.684 to 1.707 / 3.717 to 4.375 (no derates)
     - 447
     - 280
     - 147,244
     - rejected: no branch delay, the trees 0.15 ns late
   * - t11
     - t9 with the early leaves of each tree delayed, timed at the leaf
     - 1.857 to 1.876
     - not routed for figures
     - 144
     - 303
     - 146,000
     - rejected: leaves overshot, spread 0.275 to 0.283 ns
   * - t12
     - t11 timed at the registers behind each leaf
     - 1.857 to 1.876
     - 1.936 to 1.955 / 3.707 to 4.260 (no derates)
     - 74
     - 286
     - 144,690
     - not kept: core tree 0.29 ns wide, but the eye-scan tree 0.35 ns early
   * - t13
     - t9 with the constraints read again after the routed extraction
       (d811f63)
     - 1.847 to 1.866
     - as t9
     - 86
     - 283
     - 143,957
     - skew 0.426, setup +1.036, hold +0.101, power 12.924 mW (clock 6.723)

Run base-3.0's sign-off found no report of the partition, so its partitions
counted no power. The top's own power, the total less the macros, is not
changed by that.

Sign-off
--------

The full sign-off of d811f63's layout (``signoff run signoff/nene_rx.toml
-j 6``), with the partition's run of the same commit beside it, ended
SIGNOFF FAIL. Every group of the layout passed: slack, clocks,
electrical, power, ir, drc, lvs, antenna, routing, placement, equiv, rtl
and crossings. The failures are the register test, which expects a decode
error at 0x030 where the RTL now holds ``CLASSES``, in bench, coverage,
mutants and gatesim, the partition's own run failing on the same test
(levels), and the record of release 2.1's figures that a new layout
changes (setup +1.036 against +1.482 ns, the top's own power 12.924
against 13.369 mW, wire 1.858 against 1.815 m). The goals stay open on
release 1.2's cell area alone, as ``signoff/pending`` lists.
``make check-clock check-spares`` passed on the same layout::

    PASS pin_match: partition clk pins within 0.038 ns of each other, limit 0.10
    PASS core_insertion: 4.336 ns from the clk port to u_lane0/u_stats/es_rd_data[15]$_DFFE_PN0P_/CLK, budget 6.00
    PASS skew: 0.525 ns between u_lane_if2/lk_data[16]$_DFF_P_/CLK (3.811) and u_lane0/u_stats/es_rd_data[15]$_DFFE_PN0P_/CLK (4.336), limit 0.80
    PASS cell_area: 143956.8 um2 with the spares, goal 150900 um2
    PASS spare_reach: 2292 registers, worst 222.3 um (u_lane_if3\/sts_tap\[16\]$_DFF_P_), 95th percentile 157.2 um, limit 250.0 um

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - run base-3.0
     - d811f63
   * - top's own power (goal 13.5 mW)
     - 13.431 mW
     - 13.296 mW
     - 12.924 mW, clock 6.723 mW
   * - clock skew: sign-off / project check at ss
     - 0.422 ns (project check)
     - 0.531 / 0.554 ns
     - 0.426 / 0.525 ns
   * - setup at ss / hold at ff
     - +1.200 / +0.084 ns
     - +1.284 / +0.085 ns
     - +1.036 / +0.101 ns
   * - cell area with / without spares
     - 145,946 / 142,433 um2
     - 147,685 / 144,082 um2
     - 143,957 / 140,353 um2
   * - hold cells / clock cells / repair cells
     - 413 / 304 / 7,204 (release 2.1)
     - 439 / 307 / 7,009
     - 86 / 283 / 6,804
   * - partition pins apart / latest pin at ss
     - 0.005 / 1.813 ns
     - 0.044 / 2.016 ns
     - 0.038 / 2.001 ns
   * - insertion to the latest sink / in a partition
     - 4.344 / 2.338 ns
     - 4.568 / 2.348 ns
     - 4.336 / 2.336 ns

What failed
-----------

Clocking each bank from its lane's branch of the H (t3 to t7) made the hop
from a lane into its bank share the trunk and the H, and cut the hold cells
to 44. A root over the lane's pin made the router take all four branches
off met4 and met5, and the pins spread to 0.131 ns. A root beside the
lane's buffer of the H kept the branches on met5, but each bank then had a
tree of 8 to 18 buffers of its own, with chains to balance the gated
groups, and a net of 450 to 520 um from its root. In t7 that cost 0.55 mW
of clock power, over the goal, and the clock stage's setup repair, which
gives slack met anywhere for area, left the master reset's recovery into
the north-east ``ol_`` registers at +0.427 ns. The direction was dropped.

A lead of 0 (t2) let the branch delay come back, since the line tree alone
is 0.137 ns deeper than the partitions' mean. A lead of +0.05 ns (t10)
kept the branches free of delay cells, but the H then gains only 0.12 ns in
routing against the trees' 0.2 to 0.3 ns, and the trees ended late again.
The lead measured on t9 differs from the one measured on tA because the
branch delay cells themselves change what routing adds to the H, so no
single lead holds for both; -0.1 ns with the branch delay is kept.

Delaying the early leaves of each tree (t11, t12) narrowed the core tree
from 0.425 to 0.29 ns on extracted wires and cut the hold cells to 74.
But the eye-scan tree, whose root is a chain of 11 delay cells that routing
hardly slows, came 0.35 ns before the partitions, and the flat spread did
not shrink (3.707 to 4.260 ns against 3.811 to 4.313 ns). Balancing each
root again on the extracted wires of the routed step would mend that, but
it edits the trunk's nets after routing and was not tried.

Not checked
-----------

- The lead was measured on this top only. The derivative's top shares the
  flow and the value. At this commit its floorplan stops on the grid fault
  of its outer partitions' met5 stubs, so it was laid out once with that
  fix applied and not kept: its pins came 0.025 ns apart and its flat
  spread 3.705 to 4.107 ns on the router's extraction, with 124 hold cells
  and no branch delay. It had no sign-off.
- The project's skew check gives 0.525 ns, against 0.425 ns in release 2.1,
  while sign-off's own figure is 0.426 ns. The top's sinks came 0.185 ns
  before the partitions' on average at sign-off's extraction, and the core
  tree alone spans 0.425 ns.
- The setup slack left after the clock stage's repair depends on where that
  repair takes slack back for area: the same path lost 4.9 ns of margin
  between run base-3.0 and t7 (+5.295 and +0.423 ns at ss). No margin is
  asked of it.
