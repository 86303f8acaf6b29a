Layouts of the 90 MHz grade
===========================

These layouts took release 1.2 to the grade's 11.111 ns. Each rebuilt both
levels to GDS from the synthesis at the new period, at 8 threads, and was
judged by ``signoff run --only slack,electrical,clocks`` at both levels, the
port-budget and clock checks and the repair-cell count. They ran on commit
de7c2ea (the grade, set v3) with the changes that later landed in 84d4322
and 02b8670 added in turn. The RTL is release 1.2's throughout.

The starting point
------------------

The paths that the grade was expected to miss (the partition's gain step
into the stage-4 accumulators, the top's scan port, the read reply
through the banks) all closed once synthesis and repair worked to 11.111 ns.
The partition met the grade's timing at the first layout: its sign-off
setup slack went from +1.443 ns at 75 MHz to +0.902 ns (E1) and +1.138 ns
(E2 on, with the scan ports at 7.5 ns), with hold at +0.066 ns, and its
cells grew from 120,653 to 122,640 um2. Its only change is that its
repairs now buffer ``test_mode`` too, whose unbuffered net reached the
root gate's test enable at 0.779 ns in E1.

At the top, placement at 90 MHz left the scan ports 0.29 ns short (the
port paths crossed the die to the flops over each lane). With the flops
beside the ports the hop falls on the partition's side, which set v3 gives
7.5 ns. The clock gates, AXI and readout paths closed with the new target.
Placed timing at ss, with scan, the gates, OCV and uncertainty, came within
0.32 ns of 11.111 ns at global route (3%), within the 5% asked for before
the first detailed route.

::

    Group                                  Slack      (E5, end of global route)
    asynchronous                           -0.32
    axi_clk                                 0.03
    clk                                    -0.01

The area was the problem: 152,121 um2 of cells at the first layout, over
the grade's goal of 146,600.

Wire estimates against extraction
---------------------------------

We measured both estimates of the top's flow against sign-off's extraction
of release 1.2 (``scripts/wire_estimate.tcl`` for the tables,
``scripts/wire_estimate.py`` for the grouping), net by net, grouped by the
layer that carries most of each net's routed length. Estimate over
extraction, 13,505 to 13,703 nets:

.. list-table::
   :header-rows: 1

   * - estimate
     - C median
     - C p99
     - slew median
     - slew p99
     - long nets (over 500 um), C median
   * - placement, met1 for every wire
     - 0.97
     - 1.34
     - 0.98
     - 1.29
     - 0.86 (0.71 on met5)
   * - placement, slow extraction rules
     - 1.04 (long nets)
     - 1.34
     - 0.99
     - 1.27
     - 1.04
   * - global route, slow extraction rules
     - 1.06
     - 1.32
     - 1.04
     - 1.26
     - 1.01

- The met1 setting understates the long nets rather than overstating them,
  and of the 1,198 long nets only 87 run mostly on met4 or met5.
- The global-route estimate, which the routed slew repair uses, understates
  the slew of 2,548 nets; 20% covers that at the 99th percentile, where the
  flow kept 40%. At 40% the first routed repair treated 577 nets as over,
  534 of them at or under 0.60 ns.
- The clock stage read the constraints again after the tree, which set the
  platform's met1 value back for its setup repair.

So the routed slew margin is 20%, placement takes the slow extraction
rules, and the clock stage sets them again after reading the constraints.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - top setup / hold (ns)
     - top cells (um2)
     - what it showed
   * - E1
     - grade, set v3 with 6.0 ns on the scan ports, flops beside the ports
     - +0.686 / +0.034
     - 152,121
     - the scan hop to ``u_lane2`` took 6.35 ns, so set v3 gives 7.5 ns;
       the partition's ``test_mode`` net at 0.779 ns of slew
   * - E2
     - scan 7.5 ns, routed slew margin 20%
     - +0.716 / -0.078
     - about 140,200
     - 2,461 slew buffers fell to 1,146; the forwarded clock line got one
       repeater for 2.6 mm (1.539 ns of slew)
   * - E3
     - a repeater at least every 500 um of the forwarded clock line
     - +0.523 / -0.823
     - 140,447
     - six repeaters made the ``s_axi_aclk`` pin 1 ns later than the AXI
       registers, so func hold no longer padded the AXI inputs, and in
       ``shift``, timed from ``clk``, the AXI reset synchronizer missed
       removal by 0.823 ns
   * - E4
     - 700 um, placement on the extraction rules, the rules again after
       the constraints in the clock stage
     - +1.424 / -0.328
     - 144,323
     - hold cells driving ``ol_`` ports at 0.86 ns of slew
   * - E5
     - the AXI inputs' ``shift`` hold from ``clk`` added to the hold
       repairs, a slew repair after the routed hold pad, placement on met1
     - -0.032 / +0.030
     - 145,593
     - ``shift`` holds; recovery into the north-east ``ol_`` registers
       through some sixty repeaters from the reset synchronizer beside
       ``rst_n``
   * - E6
     - E5 with placement on the extraction rules
     - +0.424 / -0.0096
     - 144,022
     - a hop from ``u_lane3`` into its bank held -0.010 ns at sign-off
       and +0.103 ns on the router's own extraction
   * - E7
     - reset synchronizer at the middle of the top, the kit's cut
       resistances in the router's extraction
     - +0.896 / +0.029
     - 143,373
     - 1.009 ns of slew on a tie net that fed constant bits to all four
       banks; the cut resistances moved the clock by 3 ps only
   * - E8
     - the last slew repair on a fresh extraction
     - as E7
     - 143,373
     - no change: the router times the tie net as constant
   * - E9
     - nets over 400 um (1,433) routed on met3 to met5
     - +0.541 / +0.080
     - 144,053
     - no gain: 680 um2 more, 0.36 ns less setup slack, and the scan hop
       to ``u_lane3`` at 7.262 of 7.5 ns; not kept
   * - E10
     - a tie cell beside each load
     - +1.282 / +0.0002
     - 141,364
     - every item passes; a hop from ``u_lane0`` into its bank's gated
       statistics registers padded to 0.10 ns on the router's extraction
       kept 0.0002 ns at sign-off
   * - E11
     - routed hold margin 0.16 ns on the router's extraction
     - +0.203 / +0.053
     - 144,731
     - 725 hold cells, recovery slack spent on the reset tree, an ``ol_``
       port at 0.756 ns; not kept
   * - E12
     - routed hold pad and slew repair on the open extractor's SPEF of the
       DEF, margin 0.10 ns
     - +1.034 / +0.058
     - 144,825
     - every item passes; this is what landed

E12's other figures: the ``fe_`` inputs took 5.791 ns and the outputs
5.658 ns of 6.0, the north ports at most 1.257 ns of 2.778, the scan ports
6.784 and 5.295 ns of 7.5; insertion 4.516 ns, skew 0.519 ns, partition
clock pins 0.028 ns apart, the latest at 1.734 ns; 7,361 repair cells.

The router's extraction against sign-off's
------------------------------------------

With sign-off's parasitics read into the router's timer, E10's worst hold
path came out as sign-off found it (+0.0004 ns); with the router's own
extraction of the same wires it was +0.1087 ns. The difference is all in
the top's clock tree, whose leaf buffer feeding the bank's statistics gate
came 0.094 ns earlier at ff. The kit's via resistances, which the
technology LEF leaves out, moved it by 3 ps. The routed step now writes the
DEF and has the open extractor, with the kit's cut resistances and the
extraction rules of each corner, extract it (``flow/nene_rx/extract.tcl``).
Before padding it found a worst hold of -0.034 ns where the router's own
extraction had found +0.046 ns.

What was not tried or not checked
---------------------------------

- A register copy of the reset synchronizer near its far sinks, which the
  router offers, was not tried, because the checks that pair registers
  between RTL and netlist would refuse it.
- The partition's own flow kept its estimates and extraction; it closes
  with 1.1 ns of setup slack and its hold holds at sign-off.
- The trials ran at 8 threads; the release run used the same count.
