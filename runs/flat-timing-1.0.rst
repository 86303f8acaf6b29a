Flat timing of release 1.0
==========================

Flat timing reads the routed netlists of both levels with sign-off's
extracted parasitics, each of the four partition instances under its own
name, and the top's constraints, with 5% derate and the statistics macros
at 10% (``scripts/flat_timing.tcl``). The table comes from the release run
(commit 92e3e52, ``make signoff`` in a fresh clone). The rows for the top's
own paths and the worst paths come from the same layouts, rebuilt
identically in the working build, with the report extended at commit
d8e5902.

Worst slack, ns
---------------

.. list-table:: ``func``, setup at ss 1.60 V 100 C and hold at ff 1.95 V -40 C
   :header-rows: 1

   * - paths
     - setup into
     - setup out of
     - setup inside
     - hold into
     - hold out of
     - hold inside
   * - ``rx_lane`` alone, with set v2
     - 1.443
     - 1.539
     - 1.489
     - 0.091
     - 0.157
     - 0.125
   * - ``u_lane0``
     - 4.912
     - 4.639
     - 1.489
     - 0.101
     - 0.377
     - 0.125
   * - ``u_lane1``
     - 4.924
     - 4.441
     - 1.489
     - 0.102
     - 0.309
     - 0.125
   * - ``u_lane2``
     - 4.847
     - 4.426
     - 1.489
     - 0.136
     - 0.291
     - 0.125
   * - ``u_lane3``
     - 4.867
     - 4.403
     - 1.489
     - 0.127
     - 0.288
     - 0.125
   * - the top's own registers
     -
     -
     - 2.545
     -
     -
     - 0.144

Over the whole flat design the worst setup is +1.233 ns at ss and the worst
hold +0.093 ns at ff (+0.387 ns at ss). In ``shift`` (40 ns) the worst
setup is +14.971 ns at ss and the worst hold +0.093 ns at ff. Every
instance passes, and no instance needs an exception: the single partition
closes to set v2 and flat timing passes at every instance.

Outside delay that the top takes, ss
------------------------------------

From ``scripts/port_budgets.tcl``: the set's budget plus the slack that the
worst instance loses against the partition alone.

.. list-table::
   :header-rows: 1

   * - port group
     - set v2
     - taken
     - instance
   * - ``fe_`` inputs
     - 6.0
     - 5.886
     - ``u_lane2``
   * - ``fe_`` outputs
     - 6.0
     - 5.769
     - ``u_lane3``
   * - north inputs
     - 3.333
     - 1.229
     - ``u_lane0``
   * - north outputs
     - 3.333
     - 1.393
     - ``u_lane0``
   * - ``scan_in`` (``func`` / ``shift``)
     - 10.0 / 16.0
     - 0.989
     - ``u_lane3``
   * - ``scan_out`` (``func`` / ``shift``)
     - 10.0 / 16.0
     - 1.730
     - ``u_lane0``

Worst paths
-----------

``func``, ss::

   1.233 ns  u_lane_if2/scan_out[0]$_DFF_P_/Q -> scan_out[12]
   1.489 ns  u_lane1/u_ctrl/cfg_dfe_gain_q[0]$_DFF_PN0_/Q -> u_lane1/u_adapt/g_tap_acc[4].u_acc/value[16]$_DFFE_PN0P_/D
   1.489 ns  u_lane2/u_ctrl/cfg_dfe_gain_q[0]$_DFF_PN0_/Q -> u_lane2/u_adapt/g_tap_acc[4].u_acc/value[16]$_DFFE_PN0P_/D

``func``, ff, hold::

   0.093 ns  u_slice3/wr_data[27]$_DFF_P_/Q -> u_lane_if3/lk_data[28]$_DFF_P_/SCD
   0.101 ns  fe_err[37] -> u_lane0/u_input/err_q[37]$_DFF_PN0_/D
   0.102 ns  fe_err[34] -> u_lane0/u_input/err_q[34]$_DFF_PN0_/D

``shift``, ss::

   14.971 ns  s_axi_wdata[1] -> u_ctrl/u_regs/g_lane[3].ovr_ref[1]$_DFFE_PN0P_/D
   14.987 ns  s_axi_wdata[1] -> u_ctrl/u_regs/g_lane[3].dfe_gain[1]$_DFFE_PN0P_/D
   14.999 ns  s_axi_wdata[1] -> u_ctrl/u_regs/g_lane[3].ovr_tap[1]$_DFFE_PN0P_/D

``shift``, ff, hold: the same three paths as ``func`` at ff.

The worst ``func`` setup path is the retiming flop of ``u_lane_if2`` to its
``scan_out`` port, which ``func`` times with 6.667 ns outside. The worst
hold is a shift path from a line slice into a bank register's scan input,
padded by hold repair to its margin. Figures on paths through the SRAMs
rest on their typical-only views and are estimates.

The thin margins of the plan's review are confirmed on this layout: flat
hold at ff is +0.093 ns (+0.047 ns in pass-2), and the ``fe_`` outputs
take 5.769 ns of their 6.0 ns (5.95 ns in pass-1, 6.055 ns in pass-2).
