Baseline of the top for release 1.2
===================================

The top ``nene_rx`` places the lane partition four times (``u_lane0`` to
``u_lane3``) beside four line-buffer SRAMs, and holds the AXI4-Lite
register file, the sequencer, the eye-scan engine, deskew, the line writer
and the four lane interface banks. Release 1.2 will rebuild it from RTL to
recover area and power, and its figures are to be compared with the tables
below. They give release 1.1.1's top, which is the ECO layout, beside
release 1.0's top. The partition is the same in both.

Every figure comes from run release-1.1.1 (commit 5e39bd0) and its build
folder. No layout was rebuilt. We read:

- the sign-off runs ``signoff-nene_rx`` and ``signoff-nene_rx_eco``
  (``report.json``, ``power/instances.tsv``, ``power/clocks.log``,
  ``activity/activity.tcl``, ``placement/survey.tsv``, ``timing/``), and
  ``signoff-rx_lane/report.json``,
- release 1.0's stage DEFs ``nene_rx/1_floorplan.def`` to ``final.def``, its
  stage logs and ``reports/clock_balance.rpt``, its synthesized netlist
  ``nene_rx/synth/nene_rx.v`` and its layout netlist ``final.v``,
- the ECO's ``eco/nene_rx/final.def``, ``final.v``, ``patch.tcl``,
  ``patch.log``, ``logs/eco.log`` and ``synth/nene_rx.v``,
- the project checks in ``checks``, ``eco/checks``, ``simchecks/power`` and
  ``eco/simchecks/power``.

Two scratch sessions of the router added figures that no report holds. One
timed the hold paths at ff on sign-off's ff SPEF with the func
constraints, and the other gave the power of each instance in the standby
check's own session (its VCDs, database and settings).

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - release 1.1.1 top (ECO layout)
   * - cell area, sign-off ``cell_area_um2`` (um2)
     - 151,450
     - 156,117
   * - placed cells, sign-off ``placed_cells``
     - 13,827
     - 14,378
   * - synthesized cells, sign-off ``synth_cells``
     - 5,863
     - 6,086
   * - synthesized cells left in the layout
     - 5,770
     - 5,992
   * - repair cells (the project's count, below)
     - 8,019
     - 8,344
   * - area of the repair cells (um2)
     - 58,417 (38.6%)
     - 60,662 (38.9%)

Placed cells are all standard cells but taps and fill, diodes included.
The ECO's ``synth_cells`` counts its own synthesis of the patched top, of
which the ECO copied 264 cells and added 42 flops. Release 1.0's layout
dropped 93 synthesized cells: 17 inverters in global placement, 4 buffers at
scan stitching and 72 cells of the 50 cones that the setup repair rebuilt
after the tree.

Cells by cause
--------------

.. list-table::
   :header-rows: 1

   * - cause (instance names)
     - added in
     - 1.0 cells
     - 1.1.1 cells
     - 1.0 area (um2)
     - 1.1.1 area (um2)
   * - synthesized logic, combinational (``_NNNNN_``, ``eco__*``)
     - synthesis
     - 3,288
     - 3,468
     - 22,004
     - 23,102
   * - flops, scan flops after stitching
     - synthesis
     - 2,476
     - 2,518
     - 70,845
     - 72,159
   * - clock gates and the RTL's ``s_axi_aclk`` buffer
     - synthesis
     - 4
     - 4
     - 81
     - 81
   * - tie cells
     - synthesis
     - 2
     - 2
     - 8
     - 8
   * - clock tree buffers (``clkbuf_*``, ``clk_*``, ``eco_clock_leaf_buffer_*``)
     - clock tree, ECO
     - 259
     - 263
     - 6,021
     - 6,121
   * - slew, capacitance and fanout buffers kept from placement (``rebuffer*``)
     - global placement
     - 2,955
     - 2,945
     - 21,586
     - 21,521
   * - slew, capacitance and fanout buffers of placement repair (``load_slew*``)
     - detailed placement
     - 916
     - 911
     - 6,347
     - 6,314
   * - tie cells split by placement repair (``u_linebuf*/u_ram_*``)
     - detailed placement
     - 16
     - 16
     - 60
     - 60
   * - slew, capacitance and fanout buffers after the tree
     - clock tree
     - 0
     - 0
     - 0
     - 0
   * - slew, capacitance and fanout buffers after routing (``load_slew*``)
     - global route
     - 1,075
     - 1,071
     - 7,577
     - 7,550
   * - the ECO's slew, capacitance and fanout buffers before routing
       (``load_slew*``, ``eco_scan_enable_buffer_*``)
     - ECO
     -
     - 250
     -
     - 1,678
   * - the ECO's slew buffers after routing (``load_slew*``, ``wire*``)
     - ECO
     -
     - 27
     -
     - 184
   * - setup buffers (``rebuffer*``)
     - clock tree, global route, ECO
     - 528
     - 601
     - 3,635
     - 4,098
   * - rebuilt logic (``remap*``)
     - clock tree, ECO
     - 61
     - 62
     - 378
     - 365
   * - hold cells after the tree (``hold*``)
     - clock tree
     - 259
     - 259
     - 2,130
     - 2,130
   * - hold cells at global route (``hold*``)
     - global route
     - 1,159
     - 1,146
     - 7,302
     - 7,246
   * - port buffers (``input*``, ``output*``)
     - detailed placement
     - 767
     - 767
     - 3,158
     - 3,158
   * - antenna buffers and dummy loads (``antbuf*``, ``antload*``)
     - routing, ECO
     - 24
     - 26
     - 224
     - 239
   * - antenna diodes (``ANTENNA_*``)
     - routing, ECO
     - 38
     - 42
     - 95
     - 105
   * - all placed cells
     -
     - 13,827
     - 14,378
     - 151,450
     - 156,117
   * - taps
     - floorplan
     - 33,595
     - 33,595
     - 42,034
     - 42,034
   * - fill
     - final
     - 287,788
     - 287,469
     - 2,288,341
     - 2,283,674
   * - decap
     -
     - 0
     - 0
     - 0
     - 0

The clock tree holds buffers only (``clkbuf_16`` and ``clkbuf_2``). Of the
1.1.1 setup buffers, 78 are the ECO's own. The ECO removed 42 repair cells
of release 1.0 with the engine's 79 logic cells (15 ``rebuffer``, 13
``hold``, 9 ``load_slew``, 5 ``remap``), which is why several 1.1.1 rows
are a few cells short of 1.0's.

We classified the cells as follows. A cell whose name is in the synthesized
netlist counts as synthesized whatever its master now, since scan stitching
and repair keep the names. In the ECO layout the netlist of the ECO's
synthesis counts too, and an ``eco_`` ahead of one of its names marks a
copied cell. Every other cell was added by the layout. Its name gives the
kind and the first stage DEF of release 1.0 that holds the name gives the
stage. The names do not separate two causes of ``rebuffer``. The 4,025 that
appear in ``2_1_place_global.def`` come from the repair inside timing-driven
global placement (GPL-0107, at a worst slack of +1.65 to +3.19 ns, so not
for setup), and those that first appear in ``3_clock.def`` (520) and
``4_1_global_route.def`` (9) from the setup repair. The stage logs agree
with the DEFs: 1,173 and 178 ``load_slew`` and 16 tie cells (RSZ-9912) in
detailed placement, 576 setup buffers and 259 hold cells after the tree, and
1,064 repair buffers, 1,159 hold cells, 14 antenna repeaters and one dummy
load at global route. Global route's setup repair inserted 39 buffers and
removed 24, and only 9 new ``rebuffer`` remain, so 11 to 30 of its
``load_slew`` are setup buffers. The ECO stage saves no database between
its steps, so its new cells are split by their counter values, which
follow its steps: ``load_slew`` 10114 to 10438 before routing, ``rebuffer``
10439 to 10516, ``remap`` 10517 to 10522, then ``load_slew`` 10563 to 10590
and ``wire`` 10584 to 10588 after routing. The 22 and 5 after routing are
the counts of the stage's log (RSZ-0038 and RCX-0932).

Repair cells by net group
-------------------------

Repeaters are the added buffers and inverters of the table above, without
the clock tree, the rebuilt logic and the tie cells. Release 1.0 has 7,683
and 1.1.1 has 8,003. Each was traced up through repeaters to its root driver
and down to every sink it feeds, in the layout netlist ``final.v``. The
module of a root or sink is that of its flop, partition pin, SRAM pin or
port. A flat logic cell takes the modules of the named cells in its fan-in
cone when it is the root, and of its fan-out cone when it is a sink, and a
repeater takes the module with the most sinks. A repeater that feeds scan
data pins only counts to the scan group.

.. list-table::
   :header-rows: 1

   * - group (root to sinks)
     - 1.0 repeaters
     - share
     - 1.1.1 repeaters
     - share
     - hold cells among them (1.0 / 1.1.1)
   * - inside the AXI slave and register file
     - 1,817
     - 23.6%
     - 1,820
     - 22.7%
     - 43 / 43
   * - line path (deskew, writer, line buffers, reader, output latches)
     - 1,010
     - 13.1%
     - 1,017
     - 12.7%
     - 60 / 60
   * - register file, sequencer and eye scan to the banks
     - 897
     - 11.7%
     - 940
     - 11.7%
     - 211 / 211
   * - banks back to the register file and readout
     - 839
     - 10.9%
     - 830
     - 10.4%
     - 0 / 0
   * - lane outputs to the banks
     - 795
     - 10.3%
     - 795
     - 9.9%
     - 786 / 786
   * - ``fe_`` ports to and from the lanes
     - 689
     - 9.0%
     - 689
     - 8.6%
     - 9 / 9
   * - scan ports and scan chain hops
     - 506
     - 6.6%
     - 508
     - 6.3%
     - 209 / 210
   * - inside the sequencer, eye scan and readout
     - 221
     - 2.9%
     - 480
     - 6.0%
     - 23 / 9
   * - banks to the line path
     - 298
     - 3.9%
     - 298
     - 3.7%
     - 70 / 70
   * - ``scan_en`` and ``test_mode`` trees
     - 288
     - 3.7%
     - 292
     - 3.6%
     - 0 / 0
   * - resets
     - 179
     - 2.3%
     - 186
     - 2.3%
     - 7 / 7
   * - banks to the lane inputs
     - 110
     - 1.4%
     - 110
     - 1.4%
     - 0 / 0
   * - constants and the rest
     - 34
     - 0.4%
     - 38
     - 0.5%
     - 0 / 0

The register-file bus to and from the banks (897, 839 and 110 repeaters)
is 24% of the repeaters, and 48% with the fan-out inside the register
file. Almost all repeaters on the lane outputs to the banks are hold cells,
since the banks sit over their lanes and those hops are short. The ECO
raised the count inside the sequencer, eye scan and readout by 259 and that
from the engine to the banks by 43.

Power
-----

Sign-off measures power at tt_025C_1v80 in mode ``func`` on the bench's
``workload`` test (3,985 cycles at 13.333 ns, 53,138 ns).

.. list-table::
   :header-rows: 1

   * - figure (``report.json``, mW)
     - release 1.0 top
     - release 1.1.1 top (ECO layout)
   * - ``power_mw``
     - 115.96
     - 116.03
   * - ``macro_power_mw``
     - 100.11
     - 100.11
   * - the top's own (``power_mw`` less ``macro_power_mw``)
     - 15.85
     - 15.92
   * - ``clock_power_mw``
     - 7.01
     - 7.07
   * - ``sequential_power_mw``
     - 7.46
     - 7.46
   * - ``combinational_power_mw``
     - 1.37
     - 1.39
   * - of the top's own, repair cells (clock tree aside)
     - 1.25
     - 1.27

``macro_power_mw`` is not the sum over the eight macro rows of
``power/instances.tsv``. Those rows give 11.503 mW, 2.875 to 2.877 mW for
each line buffer and 0 for each partition. Sign-off then adds to each
partition the ``power_mw`` of its own run (19.151 mW in
``signoff-rx_lane/report.json``) and to each line buffer the 3.0 mW of
``power.macro_mw`` in the locked limits. The total,
11.503 + 4 x 19.151 + 4 x 3.0 = 100.108 mW, equals ``macro_power_mw`` of
both runs to 1e-9 mW. Each line buffer thus counts 5.88 mW. The
``internal``, ``switching`` and ``leakage`` figures sum the rows alone
(27.35 and 27.43 mW), without the partitions' and the limits' shares.

The top's own power is carried by its registers and their clock. The table
gives the sequential power of each register group (``power/instances.tsv``
and the groups of ``power/clocks.log``), the power of the leaf buffers
split by the flops each one clocks, and the whole tree's power with each
buffer split by the flops below it. The last columns come from the Q pins
in ``activity/activity.tcl``: the mean count of changes per cycle, and the
flops that never change in the workload.

.. list-table:: The top's registers at the workload (mW, 1.0 / 1.1.1 where they differ)
   :header-rows: 1

   * - group
     - flops
     - sequential
     - leaf buffers
     - whole tree
     - changes per cycle
     - never change
   * - lane interface banks ``u_lane_if0`` to ``u_lane_if3``
     - 1,124
     - 3.45
     - 1.47
     - 2.45 / 2.46
     - 0.018
     - 729
   * - line writer ``u_slice0`` to ``u_slice3``
     - 212
     - 0.73
     - 0.44
     - 0.79
     - 0.094
     - 0
   * - deskew ``u_deskew``
     - 156
     - 0.55
     - 0.32 / 0.33
     - 0.54
     - 0.056
     - 7
   * - register file ``u_ctrl/u_regs``, ``g_lane[k]``
     - 272
     - 0.47
     - 0.28
     - 0.58
     - 0
     - 272
   * - register file ``u_ctrl/u_regs``, the rest
     - 162
     - 0.46
     - 0.26 / 0.27
     - 0.41 / 0.42
     - 0.0002
     - 115
   * - output latches ``u_ol``
     - 130
     - 0.52
     - 0.22
     - 0.41
     - 0.121
     - 0
   * - line buffer read data ``u_linebuf*/rd_data``
     - 128
     - 0.45
     - 0.20
     - 0.39
     - 0.124
     - 0
   * - sequencer ``u_ctrl/u_seq``
     - 81
     - 0.29
     - 0.16
     - 0.23
     - 0.013
     - 32
   * - line reader ``u_reader``
     - 67
     - 0.24
     - 0.14 / 0.15
     - 0.23
     - 0.008
     - 1
   * - readout ``u_ctrl/u_readout``
     - 47
     - 0.17
     - 0.07
     - 0.11
     - 0
     - 46
   * - AXI slave ``u_ctrl/u_axi``
     - 56
     - 0.10
     - 0.05
     - 0.12
     - 0.005
     - 19
   * - eye scan ``u_ctrl/u_es``
     - 36 / 78
     - 0.01 / 0.02
     - 0.01
     - 0.05
     - 0
     - 36 / 78
   * - clock and reset ``u_ctrl/u_clk_rst``
     - 5
     - 0.02
     - 0.01
     - 0.02
     - 0.200
     - 0
   * - partition clock pins, line-buffer clock pins, ``s_axi_aclk``
     -
     -
     -
     - 0.70 / 0.71
     -
     -
   * - total
     - 2,476 / 2,518
     - 7.46
     - 3.64 / 3.66
     - 7.01 / 7.07
     -
     -

.. list-table:: The banks' flops by kind (mW, release 1.1.1)
   :header-rows: 1

   * - kind
     - flops
     - sequential
     - leaf buffers
     - whole tree
     - changes per cycle
     - never change
   * - ``sts_`` status
     - 344
     - 1.04
     - 0.43
     - 0.72
     - 0.013
     - 141
   * - ``lane_cfg_`` settings
     - 272
     - 0.81
     - 0.33
     - 0.57
     - 0
     - 244
   * - ``lane_es_`` and ``lane_ctl_`` controls, ``lane_rst_n``
     - 188
     - 0.58
     - 0.23
     - 0.41
     - 0
     - 168
   * - ``lk_`` link word
     - 152
     - 0.51
     - 0.21
     - 0.34
     - 0.106
     - 8
   * - ``es_rd_data``, ``es_rd_valid``, ``es_done``
     - 136
     - 0.41
     - 0.23
     - 0.35
     - 0
     - 136
   * - scan retiming (``lane_scan_in``, ``scan_out``)
     - 32
     - 0.10
     - 0.04
     - 0.07
     - 0
     - 32

The banks draw 5.92 mW, 37% of the top's own power, and 729 of their 1,124
flops never change in the workload. Of their flops only the link word
changes often, about once in ten cycles. The per-lane copies of the
register file (``g_lane[k]``, 1.06 mW with their clock) never change
either. A flop of the top costs about 3 uW itself and about 2 uW in the
tree above it, whether it changes or not. The lane settings are held twice,
once in ``g_lane[k]`` and once in ``lane_cfg_`` of the banks.

Standby
-------

The project's standby check (``simchecks/power`` and
``eco/simchecks/power``, ``*.power``) measures standard-cell power at
tt_025C_1v80 with placement-estimated parasitics, at full load in the
traffic window and in blanking standby from 4 us after the standby write.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 1.0 top
     - release 1.1.1 top (ECO layout)
   * - full load, the top
     - 15.46
     - 15.46
   * - full load, four partitions
     - 50.52
     - 50.52
   * - standby, the top
     - 8.08
     - 8.08
   * - standby, four partitions
     - 0.34
     - 0.34
   * - ``standby_power_ratio_pct``
     - 12.8
     - 12.8
   * - the top's share of standby
     - 96.0%
     - 96.0%

The partitions park to 0.085 mW each, and the top stays at 52% of its full
load. The power of each instance in the check's own session of the ECO
layout shows why. In standby the banks' flops draw 3.46 mW (3.63 at full
load), the clock tree and gates 2.74 mW, the register file 0.95 mW and the
rest of the controller 0.60 mW. Only the line path stops, since its tree is
gated. These per-group figures are from the scratch session and are not
those of a check.

Wires, timing and clocks
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - release 1.1.1 top (ECO layout)
   * - wire length, the top and four partitions (um)
     - 4,103,762
     - 4,231,046
   * - wire length of the top, sign-off ``wire_length_um`` (um)
     - 2,024,893
     - 2,152,177
   * - of it, the top's signal nets without clock nets (um)
     - 1,946,352
     - 2,072,233
   * - setup slack at ss, ``clk`` / ``axi_clk`` (ns)
     - +1.530 / +3.726
     - +1.115 / +3.529
   * - hold slack at ff, ``clk`` / ``axi_clk`` (ns)
     - +0.093 / +0.141
     - +0.091 / +0.151
   * - flat timing, setup at ss / hold at ff (ns)
     - +1.233 / +0.093
     - +1.116 / +0.091
   * - ``fe_`` port budgets, inputs / outputs taken of 6.0 ns
     - 5.886 / 5.769
     - 5.905 / 5.751
   * - skew over the flat design at ss (ns)
     - 0.377
     - 0.515
   * - insertion to the latest sink / inside a partition at ss (ns)
     - 4.230 / 2.309
     - 4.391 / 2.311
   * - partition clock pins apart at ss / ff (ns)
     - 0.067 / 0.028
     - 0.090 / 0.037
   * - global-route overflow (gcell edges / tracks)
     - 3,305 / 7,027, after repair 4,094 / 8,166
     - the ECO's nets 1,167 / 1,420

The partition's wire length is 519,717 um (``signoff-rx_lane``). Clock
nets are those that the DEF marks ``USE CLOCK``. Slacks by clock come from
``timing/func/ss_100C_1v60/setup.rpt`` and
``timing/func/ff_n40C_1v95/hold.rpt``, and the flat, port-budget and clock
figures from the project checks. Release 1.0's overflow is that of
``logs/4_1_global_route.log`` (GRT-9010) and the ECO's that of its own
incremental route in ``logs/eco.log``.

Hold cells
----------

The hold cells sit on the hops from the lane outputs to the banks (786 of
1,405 in 1.1.1), on the scan hops (210) and on the register file's nets
into the banks (211). None sits between a bank and a lane input. We timed
the 611 bank flops that take a lane output through a hold cell, and the
460 lane inputs that the banks drive, at ff_n40C_1v95 with sign-off's SPEF
and the func constraints. The partition's ff view gives its internal clock
latency as ``min_clock_tree_path`` 0.70 to 0.72 ns and
``max_clock_tree_path`` 0.78 to 0.80 ns at the pin's slew. With the 5%
derates the internal launch is the pin's early arrival plus about 0.67 ns.

.. list-table:: Lane output to bank at ff, release 1.1.1 (ns)
   :header-rows: 1

   * - bank flop
     - lane clock pin
     - internal launch
     - data at the lane pin
     - hold cells
     - bank capture clock
     - slack
     - slack without the cells
   * - ``u_lane_if0/lk_data[24]``
     - 0.711
     - 1.376
     - 1.691
     - 2, 0.425
     - 1.661
     - +0.459
     - +0.034
   * - ``u_lane_if0/sts_tap[23]``
     - 0.711
     - 1.376
     - 1.708
     - 1, 0.352
     - 1.656
     - +0.410
     - +0.057
   * - ``u_lane_if1/sts_err_count[2]``
     - 0.709
     - 1.374
     - 1.685
     - 3, 0.147
     - 1.542
     - +0.296
     - +0.148
   * - ``u_lane_if1/es_rd_data[26]``
     - 0.709
     - 1.374
     - 1.799
     - 2, 0.127
     - 1.556
     - +0.374
     - +0.247
   * - ``u_lane_if2/lk_data[24]``
     - 0.674
     - 1.339
     - 1.649
     - 1, 0.358
     - 1.589
     - +0.423
     - +0.065
   * - ``u_lane_if2/sts_freq[2]``
     - 0.674
     - 1.339
     - 1.860
     - 1, 0.127
     - 1.589
     - +0.404
     - +0.276
   * - ``u_lane_if3/sts_tap[23]``
     - 0.678
     - 1.343
     - 1.691
     - 1, 0.361
     - 1.566
     - +0.492
     - +0.131
   * - ``u_lane_if3/es_rd_data[25]``
     - 0.678
     - 1.343
     - 1.757
     - 1, 0.157
     - 1.582
     - +0.337
     - +0.180

Here the partition launches and the bank captures. Over all 611 paths the
bank's capture clock (1.54 to 1.66 ns) arrives 0.17 to 0.29 ns (median
0.24) after the partition's internal launch. The partition's delay from its
internal clock to the pin, 0.29 to 0.64 ns of the 0.95 to 1.30 ns that its
view gives from the clock pin, is longer than that lead. Without their hold
cells the paths would have +0.016 to +0.360 ns (median +0.151) at sign-off,
and 37 of 611 would be under the 0.05 ns margin of the flow's hold repair.
Release 1.0's layout gives the same within a few picoseconds (41 under
0.05 ns). The repair added these cells after the tree (145) and at global
route (641), each time on that stage's estimate.

Between a bank and a lane input the roles are reversed. The bank launches
at 1.41 to 1.50 ns and the partition's capture clock, its pin's late
arrival plus the view's maximum internal latency with the derate, comes at
1.57 to 1.62 ns, so it arrives 0.11 to 0.21 ns (median 0.15) after the
bank's launch clock. The view's hold constraints at the pins (at most
0.56 ns after the pin's clock) and a clock-to-Q and hop of 0.20 to 0.40 ns
leave +0.274 ns at the worst of the 460 pins, with no hold cell.

The repair-cell check
---------------------

Release 1.2 aims at half the 1.1.1 figure, so at most 4,172 repair cells
at the top. ``scripts/repair_cells.py`` reads the routed DEF and the
synthesized netlists, and counts every cell whose name is in no netlist by
the name families above, with the clock tree on a row of its own. Tap,
fill, decap and antenna diodes are shown and left out of the total.
``make check-repair-cells`` runs it on ``build/nene_rx/final.def`` (the
ECO layout in ``make checks-eco``) and writes
``build/checks/repair_cells.rpt``. It first runs on a copy of the DEF with
4,173 hold buffers added, which must fail.

On the two baseline layouts, with ``CHECK_DEF_nene_rx`` and
``REPAIR_NETLISTS`` pointed at the build folder of run release-1.1.1::

   release 1.0 top
   repair_cells_bad: failed as expected
   synthesized cells, macros and scan flops         5778
   clock tree                                        259
   port buffers                                      767
   slew, capacitance and fanout buffers             1991
   placement and setup rebuffering                  3483
   rebuilt logic                                      61
   hold cells                                       1418
   antenna buffers and loads                          24
   tie cells                                          16
   other                                               0
   antenna diodes (not counted)                       38
   tap, fill and decap (not counted)              321383
   FAIL repair cells: 8019 added to the synthesized top, at most 4172

   release 1.1.1 top (ECO layout)
   repair_cells_bad: failed as expected
   synthesized cells, macros and scan flops         6000
   clock tree                                        263
   port buffers                                      767
   slew, capacitance and fanout buffers             2259
   placement and setup rebuffering                  3546
   rebuilt logic                                      62
   hold cells                                       1405
   antenna buffers and loads                          26
   tie cells                                          16
   other                                               0
   antenna diodes (not counted)                       42
   tap, fill and decap (not counted)              321064
   FAIL repair cells: 8344 added to the synthesized top, at most 4172

Both fail, as they must, and ``make signoff`` will fail on this check until
the top of release 1.2 meets it. The check's ``rebuffer`` row holds both
the placement's slew buffers and the setup buffers, because the names do
not tell them apart. An unreadable input, a component or netlist statement
that cannot be parsed, or a COMPONENTS count that does not match also fails.

Not measured
------------

- The hold paths were not retimed on the estimates of the tree and
  global-route stages, so why their repair padded paths that sign-off
  finds at +0.02 to +0.36 ns without the cells is not established.
- The ECO's cells are split by counter values, not by saved databases.
- The net groups rest on cone tracing. A shared logic cell counts for the
  module with the most sinks, and repeaters were not weighted by length.
- The standby figures by group come from a scratch session, and the hold
  sample is at ff alone.
- Up to 30 of the 1,075 ``load_slew`` cells at global route are setup
  buffers.
