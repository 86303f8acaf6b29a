First full pass, run pass-1
===========================

Both levels were taken from the netlist to GDS at commit 46fc944 and run
through the whole sign-off (``signoff run`` without ``--only``), the partition
first. The project's flat timing and clock checks then read the sign-off
netlists and parasitics of both levels.

Sign-off
--------

::

   SIGNOFF FAIL rx_lane (not signed off): 21 passed; failed: design, bench,
     coverage, mutants, gatesim, power, ir, record
   figures: synth_cells=9202 cell_area_um2=1.2145e+05 setup_slack_ns=2.3102
     hold_slack_ns=0.051756 wire_length_um=5.0701e+05

   SIGNOFF FAIL nene_rx (not signed off): 21 passed; failed: design, bench,
     coverage, mutants, gatesim, power, ir, levels, goals, record
   figures: synth_cells=5854 cell_area_um2=1.4298e+05 setup_slack_ns=1.7387
     hold_slack_ns=0.076329 wire_length_um=1.928e+06

Every layout, timing and deck check passed at both levels: placement, macros,
grid, routing, antenna, DRC, LVS, equivalence, RTL match, structure,
crossings, corners, parasitics, slack, clocks, electrical, SDC,
constrained and exceptions. Everything that failed needs the bench in the
design descriptions, which it did not yet have: design, bench, coverage,
mutants, gatesim, power (and IR drop, which takes the power), the goals on
the bench figures, and at the top the levels check, which reads the
partition's verdict. ``record`` fails until a clean run is recorded. DRC
ran without density, and the SRAMs are black boxes in DRC and LVS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx_lane``
     - ``nene_rx``
   * - setup slack, ss (ns)
     - +2.310
     - +1.739
   * - hold slack, ff / ss (ns)
     - +0.052 / +0.308
     - +0.076 / +0.445
   * - mean clock arrival at the registers, ss (ns)
     - 4.764 (with 2.3 ns source latency)
     - 3.972
   * - clock skew, port skew (ns)
     - 0.064, 0.038
     - 0.308, 0.196
   * - cell area (um2), utilization
     - 121,453, 49.4%
     - 142,976, 62.1%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - wire length (um)
     - 507,006
     - 1,928,000

Project checks
--------------

::

   flat timing at ss_100C_1v60:  setup worst slack 1.463 ns, hold 0.414 ns
   flat timing at ff_n40C_1v95:  setup worst slack 4.593 ns, hold 0.038 ns
   pin_arrival: latest partition clk pin at 1.818 ns from the clk port, budget 2.30
   pin_match: partition clk pins within 0.032 ns of each other, limit 0.10
   partition_insertion: 2.509 ns from the clk pin of u_lane1 to its latest sink, budget 3.50
   core_insertion: 4.328 ns from the clk port to u_lane1/u_stats/u_ram/u_ram/clk0, budget 6.00
   skew: 0.465 ns between u_linebuf3/u_ram/clk0 and u_lane1/u_stats/u_ram/u_ram/clk0, limit 0.80
   channels: 29.44 um between each pair of partitions, limit 30.00
   scan: 20 chains intact, 609 flops in each top chain, 409 or 410 in each partition chain

Flat hold at the fast corner is the tightest figure, at +0.038 ns on a path
into ``u_lane0``, against +0.052 ns for the partition alone. The partition's
own hold margin therefore has to stay above about 15 ps of what the top's
wiring takes away.

Fixes made in this pass
-----------------------

- The channels were first 30.36 um (33 met4 pitches), over the 30 um limit,
  as the utilization check showed. They are now 32 pitches, 29.44 um.
- All 20 chains failed the scan shift check. The two reset synchronizers and
  the four lane reset copies were scan flops, so shifting a zero through them
  reset the logic mid-shift. The scan swap now leaves every flop that drives
  a reset pin as a plain flop, which at the top is exactly those eight.
- Sign-off's first hold figure at the top was -0.129 ns on
  ``s_axi_wdata[1]``. Buffers named like their nets made the parasitics
  reader drop those nets; renaming the buffers cleared it.
- The first extracted spread of the partition clock pins was 0.31 ns,
  because the west branch detoured 2,186 um. A repeater halfway along each
  branch and length-matched routing brought it to 0.032 ns.

.. image:: pass1/rx_lane_routed.png

.. image:: pass1/nene_rx_routed.png
