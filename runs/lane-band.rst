Partition placement against the plan's south band
=================================================

The plan put the adaptation and timing units of ``rx_lane`` in a band along
the south edge, over the ``fe_`` pins. The routed partition of pass-2 has
them in a diagonal in the west half, the rows south of the statistics macro
nearly empty, and the ``fe_`` output pins under the macro wired about 1 mm
to their registers. We measured the ``fe_`` paths on that layout, then
tried two placement regions from the pass-2 floorplan and judged them at
global placement and global route.

The ``fe_`` paths on pass-2
---------------------------

Extracted at ss with the max RC rules:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ns)
     - port to register (ns)
     - wire mean / max (um)
   * - ``fe_data[10]`` to ``u_input/data_q[10]``
     - +4.698
     - 1.330
     - 94 / 278
   * - ``u_output`` to ``fe_slicer_ref[5]``
     - +3.712
     - 2.277 (six repeaters)
     - 1,073 / 1,338

Both are more than 2.3 ns away from setting the partition's slack
(+1.430 ns in the same session). The output registers sit north of the
centre, west of the macro, because the input pins take x 20 to 812 um and
the output pins x 812 to 1,278 um.

Regions tried
-------------

- A, the plan's band: the registers of ``u_input``, ``u_adapt``,
  ``u_timing`` and the ``fe_`` output set, with every cell whose loads all
  lie in the band. 3,368 cells, 39,847 um2, sized at 50% to 23 rows
  (62.6 um) over the core's width.
- B, the pin registers alone: ``u_input`` and the ``fe_`` output set, 133
  cells in 3 rows.

Both ran stages 2_1 to 4_1 from the pass-2 floorplan. The free placement
was rerun with the same settings and gave the same DEF as pass-2.

.. list-table:: At global route, ss, propagated clocks
   :header-rows: 1

   * - figure
     - free
     - A
     - B
   * - WNS / TNS (ns)
     - +1.49 / 0
     - +0.97 / 0
     - +0.76 / 0 (a scan port buffer; +1.36 functional)
   * - endpoints under 1.5 ns
     - 2
     - 72
     - 6
   * - edges over capacity
     - 1
     - 19
     - 1
   * - global-route wire (um)
     - 723k
     - 941k
     - 734k
   * - ``fe_`` input slack, port to D (ns)
     - 4.69, 1.33
     - 4.53, 1.28
     - 5.15, 0.86
   * - ``fe_`` output slack, Q to port (ns)
     - 3.54, 2.47
     - 4.57, 1.61
     - 5.07, 0.71

At global placement (ideal clocks) the WNS was +1.72, +0.73 and +1.84 ns,
and the half-perimeter wire 401k, 562k and 412k um.

Decision
--------

The free placement is kept and the plan (Floorplan, partition outline) is
corrected. The band's widest nets do not go to the ``fe_`` pins: the 80-bit
input word also feeds the statistics unit, which must stay beside the
macro's port-0 pins, and the ``cfg_``, ``ctl_`` and ``sts_`` nets of the
accumulators go to the north edge. In band A the worst path becomes the
CTLE gain register to its accumulator across the whole partition height.
Region B only moves the ``fe_`` output wire inside the block and gains no
slack that the partition needs, since the top takes the ``fe_`` outside
delay.

Not checked: the regions were not detail-routed or signed off, each ran
with one seed, and B's differences are within the spread of timing repair.
Moving the ``fe_`` output pins west among the input pins was not tried,
because it changes the top's south pins.
