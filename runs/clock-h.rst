Partition clock pins and the top's tree balance
===============================================

Pass-2 left the four partition clock pins 0.169 ns apart at ss (project
clock check) against the plan's 0.1 ns, rising from west to east, after
0.032 ns in pass-1. The review of the plan changes added that the ``fe_``
outputs of set v2 had been held at a pin spread of 0.032 ns (finding RC2).

Cause
-----

The H (``clk_trunk_buf`` to ``clk_west_buf`` and ``clk_east_buf``, the two
middle buffers and one buffer per partition, all ``clkbuf_16``) was placed
symmetrically, and each net was about 660 um of met3. Extracted at ss, three
nets carried far more capacitance than their mirror images::

   clk_lane0 0.120 pF   clk_lane1 0.185 pF   clk_lane2 0.142 pF   clk_lane3 0.193 pF
   clk_west_middle 0.147 pF                  clk_east_middle 0.205 pF

``clk_lane1``, ``clk_lane3`` and ``clk_east_middle`` had 90 to 99 met3-met4
vias and 126 to 158 um of met4 each, against 6 to 14 vias elsewhere: they
changed tracks about fifty times. The band over the partitions is the most
congested strip of the die on met3 (usage 19 to 23 against a capacity of
11 to 14), the met4 straps' via stacks leave one track of double width per
row, and over each pair of partitions two H nets run side by side, so one of
them lost. The length matching asked of the router made it worse.

Fix
---

- The H branches route on met4 and met5 in the band between the
  partitions' north edge and the first met5 strap, where met5 is nearly
  free. That band keeps met5's full capacity in global routing, and two
  keep-outs beside the branch tracks hold signals off them during detailed
  routing. The length matching is gone.
- The double-width rule covers li1 to met4 only, since one double-width
  met5 wire fills the band.
- The pair buffers stand just outside the channels, the H's buffers are
  fixed on the site grid, and the east half is the mirror of the west.
- With the banks held over their lanes (run record top-banks), the
  routed pins came 0.39 ns later than the clock stage estimated and the
  top's own trees 0.28 ns later, so the top's registers ended 0.25 ns ahead
  of the partitions'. The placement estimate gives the H about a third less
  capacitance than extraction (``clk_west`` 0.135 against 0.186 pF). The
  top's tree roots are now delayed by a lead of 0.2 ns over the estimated
  partition register mean.

Before and after
----------------

.. list-table:: Partition clock pins, ns (``u_lane0`` to ``u_lane3``)
   :header-rows: 1

   * - corner and measure
     - pass-2
     - H on met5, pass-2 otherwise
   * - ss, flow clock report
     - 1.793 / 1.872 / 1.940 / 2.002 (0.209)
     - 1.835 / 1.834 / 1.825 / 1.823 (0.012)
   * - tt, flow clock report
     - 1.008 / 1.053 / 1.088 / 1.124 (0.116)
     - 1.012 / 1.012 / 1.008 / 1.007 (0.005)
   * - ff, flow clock report
     - 0.677 / 0.707 / 0.726 / 0.750 (0.073)
     - 0.682 / 0.682 / 0.679 / 0.678 (0.004)
   * - ss, project clock check
     - spread 0.169
     - 1.750 / 1.730 / 1.725 / 1.757 (0.032)

.. list-table:: With the banks held, the retiming flops and the lead (ss)
   :header-rows: 1

   * - figure
     - no lead
     - lead 0.2 ns
   * - partition pins (flow report)
     - 2.036 to 2.084
     - 2.038 to 2.068
   * - partition registers
     - 4.065 to 4.361
     - 4.074 to 4.338
   * - top's trees, mean (core, axi, line, es)
     - 3.99, 3.91, 3.86, 3.99
     - 4.06, 4.25, 4.17, 4.34
   * - top setup / hold, flow report after routing
     - +1.63 / +0.06
     - +2.22 / +0.12
   * - port budgets, ``fe_`` inputs / outputs (of 6.0)
     - not run
     - 5.883 / 5.770
   * - project clock check: pin match, skew, insertion
     - not run
     - 0.056, 0.347, 4.205 ns

On pass-2 the port-budget script gives 6.055 ns on the ``fe_`` outputs at
``u_lane3`` and 6.006 ns on the inputs, both over the held 6.0 ns. Before
the lead, the rebuilt top still took 6.054 and 6.026 ns: the top's
registers, which set the ``fe_`` reference in its constraints, were early
against the partitions', and hold repair padded the ``fe_`` input buffers
with delay cells (1.16 ns at ss on ``fe_data[78]``). With the lead the
groups take 5.883 and 5.770 ns.

Not checked here: the full sign-off of these layouts, which is the closing
run's.
