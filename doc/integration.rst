Integration notes
=================

Nene-RX is delivered as one hard block, ``nene_rx``, a die of 5,284.48 x
1,327.36 um in sky130hd. It holds the lane partition ``rx_lane`` four times
(``u_lane0`` west to ``u_lane3`` east) in a row along its south edge, each
over its own front-end lane, and four line-buffer SRAMs above them. These
notes give what the chip around it must provide and what it can rely on.
The figures come from the release run named in the README unless a row
says otherwise.

Pins
----

Signals use met2 on the north and south edges and met3 on the west edge.
``clk`` is on the south edge in the channel between ``u_lane1`` and
``u_lane2``. Each lane's ``fe_`` group lies under its partition, inputs to
the west and outputs to the east, and each quarter of ``ol_data`` lies over
its lane. The AXI group, the resets, ``irq`` and the test pins are on the
west edge. The tables are generated from the routed DEF.

.. include:: pins.rst

Clock
-----

- ``clk`` comes from the driver's PLL at 90 MHz (11.111 ns). The block's
  setup uncertainty of 0.4 ns covers the PLL's jitter and the chip's skew
  to the block, and the hold uncertainty is 50 ps.
- The ``fe_`` and ``ol_`` budgets (5.3 ns and 7.3 ns outside) count from
  the mean clock arrival at the block's registers, not from the ``clk`` pin.
  The front end and the output latches must be clocked at that arrival.
  It is the mean over the top's own registers, which its sign-off and the
  hand-off constraints take as the reference of every port delay.

  .. list-table:: Mean register clock arrival from the ``clk`` pin, run release-2.1
     :header-rows: 1

     * - corner
       - mean over the top's 2,293 registers
     * - ss 1.60 V 100 C
       - 4.154 ns
     * - tt 1.80 V 25 C
       - 2.343 ns
     * - ff 1.95 V -40 C
       - 1.549 ns

  The ss and ff figures come from the project's clock check on sign-off's
  parasitics, and the tt figure from the layout's clock report on the
  router's own extraction.

- The front end must sample with a new interpolator code at most 2 cycles
  (22.2 ns) after the code leaves the ``fe_pi_code`` pins. The freeze that
  an eye scan holds after its return counts on it (plan, Eye-scan
  re-tracking).
- The AXI master must be clocked by ``s_axi_aclk``, which the block drives
  from the west edge at half the ``clk`` rate. Its first rising edge after
  ``rst_n`` comes with the fourth ``clk`` edge that samples ``rst_n`` high,
  and it rises on every second ``clk`` edge after that. It stays low while
  the master reset is asserted. The ``s_axi_`` ports are timed against the
  ``s_axi_aclk`` pin with 12.0 ns of its 22.222 ns outside.
- Measured at ss on the layout of run release-2.1: 4.344 ns from the
  ``clk`` pin to the latest flop or macro (6.0 ns allowed), 0.425 ns of
  skew over every flop and macro of the flat design (0.8 ns allowed), and
  the four partition clock pins within 0.005 ns of each other, the latest
  at 1.812 ns. ``s_axi_aclk`` leaves its pin 4.89 ns after ``clk`` at ss,
  2.68 ns at tt and 1.77 ns at ff (the layout's clock report).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - every flop but the AXI interface state; ``s_axi_aclk`` stops
   * - ``s_axi_aresetn``
     - 2 ``s_axi_aclk`` cycles while ``rst_n`` is high
     - the AXI interface state only

- ``rst_n`` is synchronized inside for assertion and release, so the PLL
  clock must run while it is asserted.
- ``s_axi_aresetn`` must be asserted at least once after power-up. The two
  resets can come in either order.
- During a master reset the ``fe_`` codes show their reset values (taps 0,
  reference 32, CTLE 8, interpolator 0), ``ol_`` and ``irq`` are 0, and the
  AXI outputs hold the values of the last ``s_axi_aclk`` edge. The first
  read after the release is accepted at the third ``s_axi_aclk`` edge. The
  interface document (Ports during a master reset) gives each port cycle by
  cycle.
- During an AXI reset and the three ``s_axi_aclk`` cycles of its release,
  the ready and valid outputs are low. A write acts only if its handshake
  took place before the reset fell. Reception and the line output go on.

Power
-----

- The supply pins are the met5 straps ``VDD`` and ``VSS``, 27.2 um apart,
  which run the whole width of the die. The chip's grid must feed them at
  both ends, on the west and east edges, where sign-off fed them.
- The partitions carry their own met5 straps on the same tracks, and the
  line-buffer macros are fed from met5 through their rings.
- The 3% static drop per rail is shared as 2.0% in the top and 1.0% inside
  each partition, with each SRAM taken at 3 mW because its views carry no
  power of their own.

  .. list-table:: Static IR drop, run release-2.1
     :header-rows: 1

     * - level
       - ``VDD``
       - ``VSS``
       - share
     * - ``nene_rx``, fed at the die edge
       - 0.377%
       - 0.352%
       - 2.0%
     * - ``rx_lane``, fed over its met5 pins
       - 0.027%
       - 0.038%
       - 1.0%

Partition
---------

``rx_lane`` is a die of 1,298.12 x 652.80 um with its ``fe_`` pins on the
south edge and every other pin, ``clk`` at the middle, on the north edge.
Its signals use met1 to met4 and its supply pins are met5 straps. One
constraint set serves all four instances. Set v1 was checked against flat
timing of pass-1 and revised once to set v2, which release 1.2 held. The
90 MHz grade has set v3, written once from release 1.2's flat timing and
held with no per-instance exceptions (``runs/budgets-2.0.rst``).

.. list-table::
   :header-rows: 1

   * - ports
     - set v1
     - set v2
     - set v3, 90 MHz
     - reason for the last change
   * - ``fe_`` inputs and outputs
     - 6.0 ns
     - 6.0 ns
     - 6.0 ns
     - none; the top's 5.3 ns plus 0.7 ns for its port buffer and wire
   * - north inputs and outputs
     - 5.333 ns
     - 3.333 ns
     - 2.778 ns
     - set v2 scaled with the period; the top took at most 1.207 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - 5.333 ns
     - 10.0 ns
     - 7.5 ns
     - the top's retiming flops stand beside the west-edge scan ports, so
       the hop across the die is outside the partition (6.35 ns to
       ``u_lane2`` in the first trial)
   * - every port in ``shift``
     - 16.0 ns
     - 16.0 ns
     - 16.0 ns
     - none
   * - latency at ``clk``
     - 2.3 ns
     - 2.3 ns
     - 2.3 ns
     - none

On the layout of run release-2.1, at ss, the top takes 5.831 ns on the
``fe_`` inputs and 5.701 ns on the ``fe_`` outputs (of 6.0 ns), 1.181 ns
and 0.798 ns on the north inputs and outputs (of 2.778 ns), and 5.716 ns
and 5.147 ns on the scan inputs and outputs (of 7.5 ns in ``func`` and
16.0 ns in ``shift``). Flat timing of all four instances passes at ss and ff in
both modes.

Test
----

``test_mode`` opens every clock gate and ``scan_en`` selects shift. The 20
chains shift at a 40 ns period in mode ``shift``, with ``test_mode`` and
``scan_en`` at 1. Scan capture uses the ``func`` constraints with
``test_mode`` at 1, clocked at 13.333 ns or slower (plan, Modes).

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - length
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - the top's own
     - 561 or 562
   * - ``scan_in[4k+7:4k+4]``, ``scan_out[4k+7:4k+4]``
     - those of ``u_lane<k>``, with a retiming flop of the top at each end
     - 411 or 412 at the top's ports (409 or 410 inside the partition)

Spare cells
-----------

From release 2.1 both levels hold clusters of spare cells, so that a later
logic change can be made in metal alone (plan, Spare cells). The top has 39
clusters and the partition 25. A spare of the partition is in all four
instances, so a change inside the partition is made alike in all four and
gives one new partition layout. A change that only one lane needs goes into
the top's spares beside that lane's interface bank. Every spare's inputs are
tied low, so a spare flop is held in reset with no clock, and it is on no
scan chain. Test generation on the chip can take the spare flops as
constant 0.

Release 2.2 used 34 of the top's spares for the timing-unlock interrupt.
From release 3.0 that logic is in the RTL and every spare of both products
is free again. The hand-off list of spares marks each one free or used.

Timing-unlock interrupt
-----------------------

From release 2.2, ``ID`` reads 0x4E52_5802 and ``IRQ_STATUS[4]`` reports a
lane in ``READY`` whose timing loop has lost lock (interface document,
Timing unlock). Software that also runs on release 2.1 reads ``ID`` first
and uses bit 4 only from 0x4E52_5802 on. With ``IRQ_ENABLE[4]`` set, on
``irq`` with bit 4 it reads ``TIMING`` of each lane that ``STATUS`` shows
in ``READY`` to find the lane, clears bit 4 by writing 1, and retrains that
lane: its ``CTRL.lane_en`` bit cleared and set again takes it to ``IDLE``,
and ``CMD.train_start`` then trains it. Several lanes that lose lock together set the bit once, so the
handler reads every lane. Bit 4 does not count events, and a fall in the
80 cycles before an eye scan's first freeze sets it as well, so software
that scans clears it after ``es_done``.

Hand-off views
--------------

``make signoff`` builds both levels of each product and signs them off, and
``make handoff`` then writes ``build/handoff/rx_lane`` and
``build/handoff/nene_rx`` from that run, and ``build/handoff/rx_lane_c8`` and
``build/handoff/nene_rx_c8`` for the eight-class derivative: the merged
GDS, the abstract LEF, Liberty at ss, tt and ff, netlists with and without
supply pins, SPEF at each extraction corner, a stand-alone SDC for each mode
and corner with every delay as a number, and the list of spare cells of each
level (instance, cell, location, and free or used), and a manifest with the
commit, the run and a checksum for each file. The SRAM arcs in the Liberty
views are estimates, since the SRAMs have typical views only.

What the block's sign-off did not check
----------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - metal density and fill
     - the block has no metal fill; fill and density are checked on the
       chip, where the neighbourhood of the block is known
   * - the insides of the SRAMs in DRC and LVS
     - the kit's macros are taken as black boxes, checked only at their
       edges
   * - SRAM timing at ss and ff, and SRAM power
     - the SRAMs have a typical view only; their paths are derated by 10%
       and their power is taken as 3 mW each, so those figures are
       estimates
