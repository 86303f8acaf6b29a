Release 3.0 fold of the timing-unlock change
============================================

Release 2.2's RTL and bench patches were applied to ``rtl/`` and ``tb/``
(bda5df2), and the RTL was then given the class count as a parameter
(5299935). Both levels of the 16-class product were built again at 8
threads.

Partition netlist against release 2.2
-------------------------------------

The synthesized ``rx_lane`` netlist of 5299935 differs from release 2.2's in
one line, the statistics macro's instance name, which the statistics
wrapper's generate block now gives:

::

    < sky130_sram_2kbyte_1rw1r_32x512_8 \u_stats/u_ram/g_macro.u_ram  (
    > sky130_sram_2kbyte_1rw1r_32x512_8 \u_stats/u_ram/u_ram  (

With that name mapped back, the routed ``final.def`` of ``make gds-rx_lane``
equals release 2.2's line for line, apart from the order of the macro and
the three tie cells named after it in the component list. The partition's
placement, routing and views are therefore release 2.2's, and equivalence
of the new netlist with the new RTL passed (``make eq-rx_lane``). The
partition is signed off again in the release run because its name and GDS
changed.

Top, first layouts
------------------

The top was laid out with release 2.1's flow unchanged and signed off at
bda5df2 (run fold-1), and once with ``-max_skew 0.25`` on the top's two
tree builds (run fold-2, slack, clocks and power only):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 2.2
     - fold-1
     - fold-2
   * - setup slack, ss
     - +1.200 ns
     - +0.896 ns
     - +0.191 ns
   * - hold slack, ff
     - +0.084 ns
     - +0.097 ns
     - +0.038 ns
   * - clock skew
     - 0.422 ns
     - 0.754 ns
     - 0.599 ns
   * - top's own power
     - 13.431 mW
     - 14.011 mW
     - 13.597 mW
   * - clock power
     - 7.178 mW (release 2.1)
     - 7.759 mW
     - 7.348 mW
   * - cell area
     - 145,946 um2
     - 149,686 um2
     - not read

Fold-1 failed the top's power goal of 13.5 mW and the record, and the
project's clock check read a skew of 0.787 ns against 0.8 ns, between
``u_lane2/u_timing/freq_acc[16]`` (4.104 ns) and
``u_lane_if3/es_rd_data[9]`` (4.891 ns). The tree builder had made the core
tree seven levels deep instead of five, with chains of single
``clkbuf_16`` to the far banks' group gates (``clkbuf_5_6`` to
``clkbuf_6_7`` to ``clkbuf_leaf_14`` to ``u_lane_if3/u_stats_gate``).
The top's trees came 0.25 ns later at the clock stage, the H was delayed
to match (partition pins at 1.85 ns against 1.65), and the deep chains
grew later again once routed. The flow inserted 710 hold buffers, against
413 in release 2.1.

Fold-2 brought the tree back to five levels, but the global-route repair
then repaired hold again for a tree with skew on purpose (468 hold
buffers), and an ``ol_`` output path lost 0.7 ns to a hold buffer and slew
buffers ahead of its pin. Neither run is kept. The closure of the top is
``top-3.0.rst``.
