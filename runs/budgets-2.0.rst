Partition budget set v3
=======================

Set v3 is the partition constraint set of the 90 MHz grade, written once
from the flat timing of release 1.2 (run release-1.2) for a period of
11.111 ns. Set v2 is kept as ``constraints/budgets/rx_lane.func.v2.sdc``
and set v1 as ``constraints/budgets/rx_lane.func.v1.sdc``.

Derivation
----------

Release 1.2's flat timing of all four instances at ss, read by
``scripts/port_budgets.tcl``::

    group           budget    alone     flat    taken               hold      hold
    fe_inputs        6.000    4.733    4.827    5.906  u_lane2     0.433     0.497
    fe_outputs       6.000    4.172    4.434    5.737  u_lane3     1.350     1.229
    north_inputs     3.333    3.032    5.158    1.207  u_lane2     0.407     1.013
    north_outputs    3.333    7.403    9.732    1.004  u_lane1     0.623     0.377
    scan_inputs     10.000    1.443   10.268    1.175  u_lane2     0.433     1.023
    scan_outputs    10.000    1.539   11.088    0.451  u_lane0     0.855     0.453

- ``fe_``: the specification gives the outside 5.3 ns in ns, and the top's
  0.7 ns for its port buffer and wire does not scale either, so 6.0 ns
  stands. The partition keeps 4.733 - 2.222 = 2.51 ns on its inputs and
  1.95 ns on its outputs at 90 MHz.
- North ports: set v2's 3.333 ns scaled with the period is 2.778 ns, 1.57 ns
  over the 1.207 ns that the top took.
- Scan ports in ``func``: derived afresh. Set v2's 10.0 ns dated from chains
  that crossed the die with no top register. Release 1.2 retimed them in
  the banks (1.175 ns taken), but at 90 MHz the top's scan ports then came
  0.29 ns short at placement, because the port paths crossed the die to
  the banks. The grade places the retiming flops beside the west-edge
  ports instead, and the hop across the die falls on the partition's side:
  6.35 ns to ``u_lane2`` in the grade's first trial layout (E1,
  ``runs/grade-2.0.rst``). Set v3 gives 7.5 ns, and the partition keeps
  11.111 - 0.4 - 7.5 = 3.2 ns for paths that took about 1.6 ns.
- ``shift`` stays at 16.0 ns of 40 ns and the clock latency at 2.3 ns, both
  set in ns by the plan.

Check against flat timing
-------------------------

Set v3 was checked against flat timing of all four instances on the
release layout of the grade (run release-2.0, extracted parasitics, ss),
and holds, so it was not revised::

    group           budget    alone     flat    taken               hold      hold
    fe_inputs        6.000    2.467    2.676    5.791  u_lane1     0.351     0.477
    fe_outputs       6.000    1.704    2.046    5.658  u_lane0     1.261     1.136
    north_inputs     2.778    1.703    3.224    1.257  u_lane1     0.387     1.212
    north_outputs    2.778    5.863    7.903    0.738  u_lane2     0.682     0.599
    scan_inputs      7.500    1.653    2.369    6.784  u_lane3     0.493     2.213
    scan_outputs     7.500    1.198    3.403    5.295  u_lane3     0.876     1.346

In ``shift`` the scan ports take the same 6.784 and 5.295 ns of 16.0 ns.
No group needs a per-instance exception. The scan hop keeps 0.72 ns of
its 7.5 ns at ``u_lane3``; the layout that routed the long nets on met3 to
met5 took 7.262 ns there and was not kept.

Flat timing of the release layout passes in both modes at both corners:
worst setup +0.475 ns at ss (``u_ol/ol_data[16]`` to its port, timed from
the mean of every register, the partitions' too), worst hold +0.006 ns at
ff (``scan_in[4]`` into the retiming flop beside it).
