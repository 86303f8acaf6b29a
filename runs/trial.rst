Trial netlist, run trial-1
==========================

The first full-size synthesis and placement of both levels, made by
``make ci`` and the placement report and picture targets on a clean clone of
commit 53fa976.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - macros
   * - ``rx_lane``
     - 9,203
     - 1,639
     - 95,622
     - 1 statistics macro
   * - ``nene_rx`` (``rx_lane`` as a black box)
     - 5,852
     - 2,444
     - 76,147
     - 4 line-buffer macros

The plan estimated 16,000 cells a partition. ``N_CLASSES`` is already at its
largest legal value, 16, so no choice within 8 to 16 comes nearer, and we
keep 16. The statistics unit is about 3,800 cells of the lane and the link
unit about 1,700. The partition outline was then derived from the measured
area at 50% utilization and 2:1: a core of 1,294 x 647 um instead of the
first estimate of 1,420 x 710 um. The top follows at 4:1 with a core of
5,284 x 1,322 um.

Placement
---------

::

   rx_lane   Design area 408118 um^2 49% utilization.
             clk  1.32   asynchronous  4.02   tns max 0.00
   nene_rx   Design area 4330212 um^2 62% utilization.
             clk  0.58   axi_clk  2.95   s_axi_aclk  9.99   tns max 0.00

Both levels meet setup at placement with no global-route overflow, so no RTL
change was needed for the 5% target. The worst lane path runs from the
frequency accumulator into the phase accumulator, and the worst top path
from ``u_lane3`` to ``scan_out[16]`` across the die. Hold misses of 0.09 ns
and 0.14 ns are on asynchronous-reset removal checks before any clock tree
or buffering of the reset nets.

.. image:: trial/rx_lane_placed.png

.. image:: trial/nene_rx_placed.png

Observations
------------

- The lane's logic gathers in a diagonal in the west half, and the band
  under the statistics macro is almost empty. The plan asks for the
  adaptation and timing units in a band along the south edge over the
  ``fe_`` pins. Timing is met without it, but the band is not yet enforced
  by a placement region.
- The register file, placed in the north-west as planned, cost 14,186
  global-route overflows and -0.08 ns. Left free, it lands above
  ``u_lane1`` with no overflow. The floorplan now leaves it free, which is a
  change to the plan that is still to be reviewed.
- The top's placement added 6,600 repair buffers and inverters for 3,000
  logic cells, mostly on the long nets between the register file and the
  four lane interface banks.
