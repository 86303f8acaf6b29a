Lane interface banks and the top's repair cells
===============================================

Nothing held the lane interface banks ``u_lane_if0`` to ``u_lane_if3`` next
to their lanes in pass-2, although the partition set leaves only 3.333 ns
outside on the north ports and assumes a hop of about 200 um. We measured
the banks on the routed pass-2 top, held each bank in a strip over its lane,
and broke the top's repair cells down by cause and by net group.

Banks on pass-2
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - pass-2 (free)
     - banks held
   * - bank flop to lane pin, mean / max (um), banks 0 to 3
     - 460/1697, 53/324, 98/1493, 547/2766
     - 21/57, 21/57, 21/53, 23/90
   * - bank flops within 200 um of their pin (of 273)
     - 150, 270, 249, 164
     - 273 in each bank
   * - worst hop, bank clock to lane input pin, ss (ns), lanes 0 to 3
     - 2.41, 1.93, 3.34, 2.88
     - 1.31, 1.29, 1.36, 1.21
   * - worst hop, lane output pin to bank D, ss (ns)
     - 1.71, 0.63, 1.63, 3.16
     - 1.53, 1.56, 1.23, 1.25
   * - global-route overflow after repair (edges / tracks)
     - 8,962 / 13,942
     - 3,511 / 7,104
   * - setup slack at global route, ``clk`` / ``axi_clk`` (ns)
     - 1.96 / 4.75
     - 1.55 / 4.02
   * - hold slack at global route, ff (ns)
     - 0.13
     - 0.13
   * - repair cells at global route
     - 6,583
     - 6,976

In pass-2 the north inputs of ``u_lane2`` took 3.34 ns against the
3.333 ns that the set leaves outside, which only the port-budget script
could have shown. Held, the hop takes at most 1.36 ns. The lane side of the
hop now needs hold cells instead of repeaters (all 832 repair cells on those
nets are hold cells), so the total rises by 393.

The strips are made in the floorplan stage. Each register starts over its
own lane pin and is fixed for global placement, then joins its region and
is set free for legalization. Left free inside the strip, placement slid
the registers toward the register file by up to 936 um. The registers join
the region only after global placement because the placer stops on a
region whose cells are all fixed.

The floorplan check now holds every cell of ``u_lane_if<k>`` in the band
over ``u_lane<k>`` (items ``lane_bank_0`` to ``lane_bank_3``), and CI runs it
on the top's scan-stitched placement. A copy broken on purpose (bank 2 over
``u_lane1``, a line buffer mirrored, ``u_lane3`` 10 um off its pitch and
``ol_sol`` on the west edge) fails on all four items, and pass-2 fails on
the four bank items (181, 144, 112 and 150 of 273 cells outside).

Repair cells by cause (pass-2, routed)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - cause
     - cells
   * - slew, capacitance and fanout buffers kept from timing-driven global
       placement (slack was +2.5 ns then, so not for setup)
     - 3,042
   * - setup buffers and rebuilt logic
     - 884 and 86
   * - slew buffers after the tree
     - 790
   * - hold cells (96 after the tree, 915 at global route)
     - 1,011
   * - port buffers and antenna buffers
     - 757 and 33

.. list-table:: Repeaters by net group (6,518, rebuilt logic excluded)
   :header-rows: 1

   * - group
     - cells
     - share
   * - inside the AXI slave and register file
     - 1,244
     - 19%
   * - register file, sequencer and eye scan to the banks
     - 943
     - 14%
   * - line path
     - 812
     - 12%
   * - lane outputs to the banks
     - 735
     - 11%
   * - ``fe_`` ports to and from the lanes
     - 722
     - 11%
   * - banks to the register file and readout
     - 631
     - 10%
   * - banks to the lane inputs
     - 461
     - 7%
   * - scan ports
     - 403
     - 6%
   * - banks to the line path
     - 306
     - 5%

The register-file bus to the lanes is the largest group (24% both ways,
about 43% with the AXI fan-out inside the register file), but not most of
the cells. The cause is distance: nets of 400 um or more carry 54% of all
repair cells, and the per-lane registers of lane 3 lie about 4.3 mm from
the AXI pins.

Cheaper structures tried
------------------------

At global route, with the banks held:

.. list-table::
   :header-rows: 1

   * - variant
     - repair cells
     - hold cells
     - setup slack ``clk`` (ns)
     - overflow after repair
   * - banks held (kept)
     - 6,976
     - 1,567
     - 1.55
     - 3,511 / 7,104
   * - register file and sequencer in a region at the row centre
     - 7,471
     - 1,090
     - 1.14
     - 7,126 / 14,401
   * - global placement keeps no repair cells
     - 6,252
     - 1,127
     - 0.19
     - 5,492 / 10,914

Neither was kept: the centre region is worse on every figure, and dropping
placement repair spends the setup margin. A register stage per lane bank
was not built. The paths into the banks have at least 7.45 ns of setup
slack and those back to the register file at least 4.2 ns, so it would
remove no setup repair, while its repeaters would stay (they follow wire
length) and it would cost about 1,000 flops (about 26,000 um2) and a cycle
of status age. What would remove most of the long nets is a shared 32-bit
write bus and a 32-bit read return per lane in place of about 1,000
point-to-point wires. That is an RTL change of the register file that no
failing check asks for, so it stays a recorded option.

Not checked: the variants went to global route only, and the hop delays and
wire lengths come from global-route estimates.
