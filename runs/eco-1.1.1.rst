Release 1.1.1 ECO, eco-1.1.1
============================

Release 1.1's ECO layout put the four partition clock pins 0.107 ns apart
at ss, against the plan's 0.1 ns (release 1.0: 0.067 ns). Release 1.1.1
keeps the ECO's routes off the tracks beside the clock H and brings the
spread to 0.090 ns. It also makes the eye-scan engine re-track ahead of a
scan's first segment (design review, F3). Release 1.0's RTL, constraints
and layout scripts are unchanged, so every change is in ``eco/``, the ECO
stage and its configuration.

The figures for release 1.0 come from its databases as the current
``make`` rebuilds them, and those for release 1.1 from a scratch build of
commit 0fa2095 (release 1.1 with its records). Those for release
1.1.1 come from the ECO layout and its sign-off run (run eco-1.1.1) at
commit bde3b2e in the working build, and the release run
(``release-1.1.1.rst``) rebuilt the same layout from a clean checkout.
Capacitances are read from sign-off's ss SPEF of each layout. Arrivals are
rise arrivals at ss without derates, from a scratch timing session that
reads both levels flat, as the project's clock check does.

Cause
-----

The ECO keeps every wire of the clock trunk and H, so their own geometry
does not change. Their load does. The new nets around the engine lie in the
west half of the top, and the router placed some of them on the tracks next
to the branch wires or on the layers just below them, and moved start nets
there to make room. In release 1.1 the west branches gained 2.8 to 16.8 fF,
and the east branches stayed within 1.6 fF.

.. list-table:: Branch capacitance (fF, total with ground and coupling)
   :header-rows: 1

   * - net
     - 1.0
     - 1.1
     - 1.1.1
     - 1.1.1 ground / coupling
   * - ``clk_trunk``
     - 104.3
     - 104.3
     - 104.3
     - 101.9 / 2.4
   * - ``clk_west``
     - 168.6
     - 171.4
     - 171.0
     - 120.2 / 50.8
   * - ``clk_west_middle``
     - 171.5
     - 188.3
     - 181.0
     - 140.8 / 40.2
   * - ``clk_lane0``
     - 155.9
     - 165.6
     - 160.4
     - 110.4 / 50.0
   * - ``clk_lane1``
     - 165.2
     - 175.0
     - 169.7
     - 122.5 / 47.1
   * - ``clk_east``
     - 154.9
     - 156.5
     - 155.8
     - 129.3 / 26.5
   * - ``clk_east_middle``
     - 161.8
     - 161.8
     - 161.7
     - 114.4 / 47.2
   * - ``clk_lane2``
     - 141.4
     - 140.7
     - 141.0
     - 98.5 / 42.5
   * - ``clk_lane3``
     - 155.2
     - 156.1
     - 154.8
     - 112.7 / 42.2

A trial extraction of the release 1.1 layout with the coupling threshold at
zero split the 16.8 fF on ``clk_west_middle`` into 4.4 fF of ground, 9.4 fF
to new nets and 3.0 fF to rerouted start nets. One new net on met3 ran under
the branch's met4 run for most of its length (about 14 fF in a trial that
removed it), and another took the met5 track next to ``clk_west`` (about
9 fF). The extra load slowed the edge at ``clk_west_middle_buf`` (slew
0.299 to 0.323 ns), and the slower edge cost the lane buffers as much again.

.. list-table:: Rise arrival at ss (ns, at the driver's output; the lane nets end on the partition clock pins)
   :header-rows: 1

   * - net
     - 1.0
     - 1.1
     - 1.1.1
   * - ``clk_west``
     - 0.900
     - 0.903
     - 0.903
   * - ``clk_west_middle``
     - 1.409
     - 1.431
     - 1.423
   * - ``clk_lane0`` (``u_lane0``)
     - 1.910
     - 1.952
     - 1.934
   * - ``clk_lane1`` (``u_lane1``)
     - 1.921
     - 1.964
     - 1.945
   * - ``clk_east``
     - 0.886
     - 0.887
     - 0.887
   * - ``clk_east_middle``
     - 1.376
     - 1.379
     - 1.377
   * - ``clk_lane2`` (``u_lane2``)
     - 1.854
     - 1.856
     - 1.855
   * - ``clk_lane3`` (``u_lane3``)
     - 1.869
     - 1.873
     - 1.870
   * - spread of the four pins
     - 0.067
     - 0.107
     - 0.090

Fix
---

``flow/nene_rx/eco_keepout.tcl`` puts routing obstructions on the free
tracks beside each branch wire of the H, three pitches to each side, on the
wire's own layer and on the parallel layers next to it, and on the crossing
layers next to it over the wire's footprint. The obstructions leave a hole
around every shape that is already there (wires, vias and the grid), so no
start net loses its place, and they are removed again after the repair that
follows routing. The ECO stage creates them after it has removed the wires
of the nets whose pins changed and before it routes. On the release
1.1.1 layout the stage reports 1,675 obstructions, and the ten trunk and H
nets keep their wires through every route and repair.

With the keep-outs the west branches are 5 to 7 fF lighter than in release
1.1. The 9.5 fF that ``clk_west_middle`` still carries over release 1.0 is
4.5 fF of ground and 5.0 fF of coupling, and was not traced wire by wire.

The project's clock check on the ECO layout (``make checks-eco``):

::

   u_lane0         1.934          4.017          4.244          2.310     1641
   u_lane1         1.945          4.029          4.256          2.311     1641
   u_lane2         1.855          3.922          4.149          2.294     1641
   u_lane3         1.870          3.945          4.173          2.302     1641
   PASS pin_match: partition clk pins within 0.090 ns of each other, limit 0.10
   PASS skew: 0.515 ns between u_linebuf1/u_ram/clk1 (3.876) and u_ctrl/u_es/dwell_words[7]$_DFFE_PN0P_/CLK (4.391), limit 0.80

The repair after routing now also mends slew 10% under its limit. In a
trial layout sign-off read three pins of one new net at 0.763 ns against
0.75, where the stage's own extraction had read 0.737. With the margin no
pin is over.

What failed on the way
----------------------

Each try below changed one thing in the ECO stage and was judged by the
project's clock check on a scratch extraction with sign-off's rules, which
gave 0.107 ns on release 1.1's layout, as sign-off's own SPEF did.

.. list-table::
   :header-rows: 1

   * - try
     - spread (ns)
     - result
   * - every start net's wire fixed
     - none
     - the router could not reach 503 pins of the new cells (DRT-0073)
   * - start nets fixed but those over the new cells
     - 0.118
     - worse, though only 986 nets were rerouted
   * - keep-out by a lower global-route capacity along the branches
     - 0.118
     - no change from the try above
   * - new nets kept to met1 to met3
     - 0.113
     - worse
   * - obstructions beside the branches only, two pitches
     - 0.106
     - over the limit
   * - two pitches, with the crossing footprint
     - 0.090
     - within the limit
   * - three pitches, with the crossing footprint
     - 0.084
     - kept (0.090 with the F3 engine patch)
   * - four pitches, with the crossing footprint
     - 0.093
     - worse than three
   * - three pitches with the start nets' wires kept
     - 0.105
     - over the limit

Balancing the branch drivers by size was not needed, so the H's buffers are
release 1.0's.

Nets rerouted
-------------

Sign-off's ``frozen`` check counts 2,456 nets rerouted (release 1.1:
2,317). Its count takes in the new nets and the removed ones. A comparison
of the start and final DEF splits it as follows.

.. list-table::
   :header-rows: 1

   * - nets
     - 1.1
     - 1.1.1
   * - new
     - 640
     - 667
   * - removed
     - 121
     - 121
   * - start nets whose pins changed
     - 124
     - 124
   * - start nets with the same pins, in the way of a new or changed net's wire
     - 828
     - 891
   * - in the way of one of the nets above
     - 277
     - 263
   * - none of these
     - 327
     - 390
   * - total rerouted in sign-off's count
     - 2,317
     - 2,456

"In the way" means that an old wire of the net lies on the same layer
within one spacing of a wire that the ECO's own nets have now. The nets of
the last row were moved by the global router, which reroutes the nets
around its overflow with the ECO's nets ("Incremental routing of 755 nets
left an overflow of 2909. Rerouting them with the nets around the
congestion"), and by the detailed router's repair of its own violations.
They were not traced one by one. The keep-outs add 112 rerouted nets,
since the router must take start nets around them when it moves them.

Wire length rose from 2.025 m in release 1.0 to 2.148 m in release 1.1
and 2.152 m now.
