Release 1.1 ECO, eco-1.1
========================

The ECO changes one module of the top, the eye-scan engine
(``rtl/top/eye_scan.sv``), as the design plan's section Eye-scan
re-tracking describes: each step's dwell is taken in segments of at most
512 words, and the offset returns to 0 for an 80-cycle re-track between
segments. ``eco/rtl.patch`` holds the change and ``eco/tb.patch`` the
bench's. The partition, its views and release 1.0's scripts are unchanged,
so ``make`` still rebuilds release 1.0's databases, and ``make eco-layout``
builds the ECO on release 1.0's routed top.

The figures below are from the ECO sign-off run at commit fcf85f0 in the
working build (``signoff run signoff/nene_rx_eco.toml --record``, 18 min),
which recorded the rows of ``nene_rx-eco`` in ``runs/signoff.csv``. The
release run (``runs/release-1.1.rst``) rebuilt the same layout from a
clean checkout.

How the ECO is built
--------------------

- The patches apply to a copy of the sources under ``build/eco/src``, and
  the patched top is synthesized: 6,069 cells against release 1.0's 5,863
  (206 more, 42 of them flops).
- ``scripts/eco_patch.py`` compares every endpoint of the patched synthesis
  with the released one by random simulation and copies the changed cones
  into release 1.0's routed netlist: 138 endpoints, 255 cells copied, 42
  new flops, 54 pins reconnected, and 121 cells of the old engine removed
  because they drive nothing after the patch.
- ``flow/nene_rx/eco_function.tcl`` edits the routed database by query.
  Every start cell is locked. The new flops are stitched ahead of an engine
  flop of chain 1, get four copies of their clock leaf buffer and four
  scan-enable buffers, and the new cells are placed at the mean of their
  neighbours and legalized. The new nets are repaired on placement
  estimates, routed incrementally with the clock trunk and H fixed, and
  repaired again on extracted parasitics.

What the ECO runs found
-----------------------

Each finding below came from a sign-off run on an ECO layout, and its fix
went into the stage script before the next one.

- The copied cones sit between the engine and the four lane interface
  banks, and without a repair their weak cells drove up to 0.28 pF. Slack
  in the stage's own extraction was -16.35 ns. The stage now runs
  ``repair_design`` and a setup repair on the new nets before routing, with
  the start cells and untouched nets out of reach.
- The new flops were named without the layout's escapes, so their slashes
  read as hierarchy: 111 nets lacked parasitics and the power check could
  not read the SPEF. The names are now escaped.
- On the anchor's clock leaf and scan enable the 42 new flops broke the
  clock slew limit (256 ps against 150 at tt) and the slew limit on their
  enable (1.35 ns against 0.75). They now have drivers of their own.
- The repair after routing was undone each round by a padding check on
  nine tie cells that the start layout leaves abutting (DPL-0033), and the
  first layout moved those nine cells. The padding is now off for that
  repair, and no start cell moves.
- The router routed six of the ten clock trunk and H nets anew. Their
  wires are now fixed while the ECO routes and repairs.
- Two start nets were left 5% over the slew limit by the new wires beside
  them. The repair after routing may now buffer start nets, with a hold
  margin just under 0; with the flow's 0.05 ns it padded hundreds of the
  start layout's hold paths and added 958 cells.
- A try with the top route's met5 rules (both tracks kept in the band of
  the H, no met5 over the line buffers, keep-outs beside the branches) left
  74 pins over the slew limit and was taken out.

Frozen figures
--------------

::

   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 121 changes

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 641 (goal at most 700)
   * - cells removed
     - 121, each listed under ``[frozen] except``
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 2,317
   * - wire length
     - 2.148 m, 6.1% more than release 1.0's 2.025 m

The 77 nets whose pins changed lost their wires. The other nets were moved
by the router to make room, since the new cells sit among routed logic.

Timing before and after
-----------------------

Sign-off figures of the top, release 1.0 against the ECO, in ns.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func, ss 1.60 V 100 C
     - +1.530
     - +1.068
     - +0.447
     - +0.447
   * - func, tt 1.80 V 25 C
     - +3.734
     - +3.703
     - +0.209
     - +0.201
   * - func, ff 1.95 V -40 C
     - +4.627
     - +4.612
     - +0.093
     - +0.087
   * - shift, ss
     - +15.037
     - +14.789
     - +0.447
     - +0.447

Clock skew over the top rose from 0.305 to 0.527 ns, because the new
flops' leaves hang on the engine's gated branch. The partition clock pins
are 0.107 ns apart at ss, over the plan's 0.1 ns (release 1.0: 0.067 ns):
the clock trunk and H keep every wire, but the new wires around the engine
add load to the west branches, so ``u_lane0`` and ``u_lane1`` arrive 0.042
and 0.043 ns later. This stands in ``signoff/pending``.

Equivalence and function
------------------------

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed

``equiv`` proves the ECO's netlist equal to the synthesis of the patched
RTL, and ``rtl`` compares it with the patched RTL itself.

Scan phase error
----------------

The ``lanes`` run scans each lane at +0.05 and -0.05 codes a cycle with a
dwell of 1,024 words, eight scans with noise seeds 101 to 108, each after
12,000 cycles of tracking, and reads the code at the pins against the eye
centre in every counted cycle.

.. list-table::
   :header-rows: 1

   * - engine
     - ``scan_phase_error_codes``
     - scan cycles at dwell 1,024
   * - release 1.0 (bench patch on the unchanged RTL)
     - 27.25, the eight scans from 2.00 to 27.25, each worst in step 31
     - 33,824
   * - release 1.1 (sign-off bench, seed 1)
     - 1.40
     - 40,436 (19.5% more)

The release 1.0 figure was taken from the offset steps seen at the pins,
since the bench's model of the new engine loses that lane at its first
return. Seeds 2 to 6 of the same run, outside sign-off, gave 1.95, 1.70,
1.65, 1.40 and 1.35 codes. The worst, 1.95, is close to the bound.

Not run
-------

- The bound at the longest dwell was measured with seed 1 only in
  sign-off, and with seeds 2 to 6 in a bench build outside it.
- No bench case sets standby during a scan (design review, E4), and none
  starts a scan right after another (F3).
