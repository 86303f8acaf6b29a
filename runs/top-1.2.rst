Release 1.2 layouts of the top
==============================

Release 1.2 rebuilds the top from the changed RTL (lane registers in the
banks, one write bus, a read return per lane, gates for the seldom-loaded
register groups; design plan, Lane interface registers and Clock gates of
register groups) and recovers area and power against the baseline
(``runs/top-baseline.rst``). The partition rebuilt bit for bit as released
(its ``final.def``, LEF, slow Liberty and synthesis netlist compared equal
with run release-1.1.1's).

Each run below went to the stage named, with ``THREADS=4 PNR_THREADS=4``,
in a copy of the tree with one change against the run before it. The
figures are the project's count of placed cells (``scripts/repair_cells.py``
for the repair cells) and sign-off's ``--only slack,electrical`` where the
run reached it. Sign-off's full top run and the project's checks on the
kept flow are in the release record.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cell area (um2)
     - repair cells
     - hold cells
     - result
   * - baseline
     - release 1.1.1's ECO layout
     - 156,117
     - 8,344
     - 1,405
     - signed off
   * - 1.2-A
     - new RTL; root gates told from group gates; groups' trees built first
     - 146,677
     - about 7,370
     - 1,028
     - setup +1.76, hold +0.10 (router's extraction); 2 pins 0.7515 ns slew;
       ``fe_`` outputs 5.822 ns; top power 10.81 mW
   * - 1.2-B
     - ``repair_timing -recover_power 100`` after setup repair
     - 150,797
     - about 8,000
     - 1,131
     - rejected: slew repair undid the downsizing
   * - keep 0
     - placement keeps no repair of its own
     - 158,580 at global route
     - about 8,800
     - 1,120
     - rejected: 5,889 slew buffers instead
   * - 1.2-C
     - hold left to the router's own repair on extracted wires
     - 148,789
     - about 7,800
     - 1,340
     - rejected: that repair timed setup at -1.485 ns and padded 1,339
   * - 1.2-E, F
     - bank registers that take lane outputs placed freely in the strip
     - 150,167 and 148,892
     - about 8,000
     - 908 and 1,122
     - rejected: longer wires, no hold saved
   * - 1.2-G
     - hold repaired on the fast corner's wire estimate
     - 150,637
     - about 8,000
     - 1,017
     - clock-stage hold cells 285 to 19, but global route padded 998
   * - 1.2-H
     - banks on a root of their own, 0.25 ns ahead
     - 150,362
     - about 7,950
     - 1,137
     - rejected: the lane pins moved with them
   * - 1.2-I
     - G with a hold margin of 0
     - 149,968
     - about 7,900
     - 860
     - 24 ends under 0 took 855 cells: the repair keeps slack in hand
   * - 1.2-J
     - G with only the ends under the margin padded
     - 139,282
     - about 6,540
     - 76
     - sign-off hold fails at 4 ends by up to 0.028 ns; top power 10.74 mW
   * - 1.2-K
     - J with slack spent on area
     - 144,604
     - about 7,300
     - 418
     - rejected
   * - 1.2-L
     - J with no placement repair kept and a 10% slew margin
     - 137,106
     - about 5,540
     - 39
     - 4 pins 0.766 ns slew and 53 hold misses at sign-off
   * - 1.2-J4
     - J with hold padded on each corner's extraction after routing, to
       0.10 ns
     - 139,625
     - 6,638
     - 163
     - slack and electrical pass: setup +1.660, hold +0.007; ``fe_`` inputs
       5.906, outputs 5.737 ns; kept
   * - 1.2-L2
     - L with the same routed hold step and a 5% routed slew repair
     - 138,338
     - 5,799
     - 266
     - slack and electrical pass (setup +0.567), but ``fe_`` inputs take
       6.039 of 6.0 ns
   * - 1.2-M
     - L2 without the four smallest buffers in repair
     - 142,706
     - 5,317
     -
     - rejected: fewer but larger cells
   * - 1.2-N
     - L2 at a placement density of 0.8
     - 142,783
     - 5,815
     -
     - rejected
   * - 1.2-P1, P2
     - ``fe_`` port buffers a size up before the tree (all, or inputs)
     - 146,170 and 144,243
     - 7,278 and 7,236
     -
     - rejected: slack and slew fail, the layout moved
   * - 1.2-Q2
     - J4 with the ``fe_`` port buffers taken to ``buf_4`` after routing
     - 141,526
     - 6,638
     - 163
     - rejected: ``fe_`` inputs 5.983 and outputs 5.772 ns, since the
       larger input pins load the drivers
   * - 1.2-S1, S2
     - J4 keeping only placement's second repair pass, and that with a 20%
       slew margin
     - 145,525 and 140,462
     - 7,348 and 6,364
     -
     - rejected: S1 misses setup by 0.647 ns, S2 takes the ``fe_`` outputs
       to 5.809 ns and the skew to 0.794 ns
   * - 1.2-R16
     - J4 with a route lead of 0.16 ns
     - 143,274
     - 7,066
     -
     - rejected: clock pins 0.125 ns apart

Hold cells
----------

The baseline record found the hold cells on the hops from the lanes into
the banks, where sign-off sees positive slack without them. Two causes
stood behind the padding:

- The clock and routing stages estimate wires with one set of extraction
  rules, the slow corner's. At ff the top's long clock wires then came
  about 0.2 ns late against the partitions, whose views carry their own
  fast extraction, so the hops from the lanes and the ``fe_`` outputs looked
  short of hold. Run 1.2-A turned 57 ``fe_`` output buffers into delay
  cells, which cost the ``fe_`` outputs 0.07 ns of their budget.
- The router's hold repair also keeps slack in hand at ends that already
  meet the margin. In run 1.2-I, 24 ends missed by at most 0.022 ns and
  took 855 cells.

Hold is now repaired on the fast rules, and only at the ends under the
margin (the hook ``repair_hold_missed``). Sign-off extracts the H lighter
than the router does, so four hops from the lanes missed by up to 0.028 ns
in run 1.2-J. After detailed routing the flow now extracts each corner,
pads the ends under 0.10 ns (87 cells in run 1.2-J4) and routes them.

::

    1.2-J   hold/func/ff_n40C_1v95: -0.027937 ns, u_lane2/lk_k[3] to u_lane_if2/lk_k[3]; 3 of 5590 endpoints miss
    1.2-J4  PASS slack 48 of 48 items, setup_slack_ns=1.6602 hold_slack_ns=0.007018

Repair cells and area
---------------------

In run 1.2-A the repeaters on the register file's wires to and from the
banks fell little: the register file's per-lane registers of release 1.1.1
had already been placed toward their banks, so the old wires were shorter
than their count suggested. What the new RTL removed was the lane registers'
second copy and 272 registers, and most of the power (below).

About 3,500 repeaters (``rebuffer``) come from the repair inside
timing-driven global placement. A chain from the write bus to the banks
showed inverter pairs every 300 to 500 um with slews of 0.17 to 0.32 ns and
7.6 ns of slack, so they are not needed for the 0.75 ns slew limit or for
setup. Without them (runs 1.2-L and L2) the electrical repair puts about
3,700 buffers in their place, at a 10% margin, and the area falls by
1,300 um2, but the ``fe_`` inputs then miss their partition budget. Larger
buffers (1.2-M), a denser placement (1.2-N) and spent slack (1.2-K) cost
more area than they saved.

The repair-cell and area targets stay missed after these attempts: the
best kept layout has 6,638 repair cells (20% under the baseline, against
50%) and 139,625 um2 (10.6% under, against 130,000 um2). The remaining
repeaters sit on wires that the floorplan fixes: the register file and the
engines to the four banks and back (about 1,700), the AXI ports on the west
edge to the register file (about 430), the banks across their 1.1 mm width
(about 240), the ``ol_`` and ``fe_`` ports and the scan ports.

Scan capture
------------

With ``axi_clk`` declared at the ``clk`` rate (the scan-capture case of
design review H4), the way from the read-address register through
``u_lane_if3`` to ``s_axi_rdata`` met 13.333 ns with 1.965 ns to spare at ss
on run 1.2-J's routed layout and sign-off parasitics. This was a one-off
session, not a check. The AXI input ports fail that clock, as expected,
because their 12.0 ns input delay counts from ``s_axi_aclk``.

Not checked
-----------

The rejected runs went no further than the figures given. Runs 1.2-L2, M
and N were not compared on power.
