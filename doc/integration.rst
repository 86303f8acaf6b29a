Integration notes
=================

Nene-RX is delivered as one hard block, ``nene_rx``, with the partition
``rx_lane`` placed inside it four times. These notes give what the chip
around it must provide.

Clocks
------

- ``clk`` comes from the driver's PLL at 75 MHz and enters at the middle of
  the south edge.
- The block's ``fe_`` and ``ol_`` budgets count from the mean clock arrival
  at the block's port registers, not from the ``clk`` pin. The front end
  and the output latches must therefore be clocked at that arrival, within
  the skew that the chip's own budget allows. The chip balances the
  front-end and latch clocks to it.

  .. list-table:: Mean clock arrival at the registers, from the ``clk`` pin (run pass-1)
     :header-rows: 1

     * - corner
       - ``clk`` registers
       - ``axi_clk`` registers
     * - ss 1.60 V 100 C
       - 3.97 ns
       - 4.12 ns
     * - tt 1.80 V 25 C
       - 2.21 ns
       - 2.30 ns
     * - ff 1.95 V -40 C
       - 1.47 ns
       - 1.53 ns

- The AXI master must be clocked by ``s_axi_aclk``, which the block drives
  from the west edge. It rises on the fourth ``clk`` edge that samples
  ``rst_n`` high and on every second ``clk`` edge after that, and it stops
  low while the master reset is asserted.

Resets
------

- ``rst_n`` is synchronized inside for both assertion and release, so the
  PLL clock must run while it is asserted. Hold it low for at least 8
  ``clk`` cycles.
- ``s_axi_aresetn`` resets only the AXI interface and must be asserted at
  least once after power-up, for at least 2 ``s_axi_aclk`` cycles.

Power
-----

The block's supply pins are its met5 straps (``vccd1`` and ``vssd1``). The
chip's grid must feed them where its own met5 or higher straps cross them.
The static drop inside the block is budgeted at 2.0% in the top's area and
1.0% inside each partition, at 3 mW per SRAM.

Test
----

``test_mode`` opens every clock gate and ``scan_en`` selects shift. The 20
scan chains are listed in the interface document, and they shift at a 40 ns
period.
