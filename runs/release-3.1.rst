Release 3.1
===========

Release 3.1 mends the AXI reset's effect on a write whose ``AWREADY`` was
up when ``s_axi_aresetn`` fell. Release 3.0 cleared the write state from a
``clk`` copy of the synchronized reset, one or two ``clk`` edges after the
fall, and the state was the register file's load enable. At the next
``axi_clk`` edge the register file still took the address, data and strobes
that the master drove during its reset, with no handshake at the port. A
rewrite of ``CTRL`` whose data the master's reset cleared left every lane
disabled, and a write of lane 2's ``OVR_TAP`` with lane 1's ``OVR_EN`` on
the bus pinned lane 1's codes.

Fix
---

- RTL (``rtl/top/axi_slave.sv``, ``regfile.sv``, commit f6207a9). The
  slave takes address, data and strobes into registers at every edge at
  which ``AWREADY`` may be high. One flop, ``write_take``, samples the
  internal ready with the synchronized AXI reset at that edge, and the
  register file, the command strobes and the lanes' write bus load from
  the taken values at the next ``axi_clk`` edge, only when it is set. The
  master reset alone clears it. The write bus reads the slave's registers
  directly, so its own 36 data registers went. ``BVALID`` keeps its timing,
  and a register changes one ``s_axi_aclk`` cycle later than before.
- Bench (a320d19 to bc94876). The bench's model applies a write two ``clk``
  edges after its accepting edge, and a write with no handshake never acts.
  The AXI reset run adds the failing case: a ``TRAIN_TIME`` write
  whose ready is up when the reset falls half a ``clk`` cycle after (or
  before) the edge, with the bus changed to ``SKEW_WINDOW`` and 0x55, the
  ``CTRL`` rewrite whose data the reset clears, the ``OVR_TAP`` write with
  lane 1's ``OVR_EN`` on the bus, and the bus held. Every register of the
  map must keep its value. On the RTL before the fix it fails::

    TRAIN_TIME write, reset half a clk cycle after E: register 0020 reads 00000055, 00000013 expected
    CTRL rewrite whose data the reset clears: register 0004 reads 00000000, 0000010f expected
    lane 2 OVR_TAP write with lane 1 OVR_EN on the bus: lane 1 codes pinned at 0

- Netlist check (``scripts/check_axi_reset.tcl``, 620ddf2 and cdbf885).
  The deciding flop may sample the synchronizer, as a synchronizer's first
  stage does, but it must be the only such flop, sample the synchronizer,
  and feed only flops on its own clock. The slave's write registers must
  load with the internal ready, and no register outside the AXI reset's
  own cells may load from the write address, data or strobe ports. On the
  top synthesized from the RTL before the fix the check fails 101 of 105
  items (every register of the map). The broken netlist carries one fault
  of each rule.
- Sign-off faults (166011c). The three mutants of the fix that were made by
  hand are faults of the top's configuration: the deciding flop without
  the reset (caught by the AXI reset run), the write registers loading at
  every edge and the register file loading from the internal ready (both
  caught by the registers run). A separate ``--only faults`` run caught all
  eight faults.
- Review (W40-1 to W40-5 in the design review). One reviewer worked the
  fix through cycle by cycle. It found the bench not yet brought up to date,
  a W1C accepted together with an event, four wrong tops that the netlist
  check passed, a register sampling the reset port itself, and a wording
  fault. The check and the documents were mended, and the W1C case is
  stated as an outcome.

Runs
----

Pre-run (pre-3.1, layout of f6207a9 at 4 threads, whole sign-off of both
tops with the bench of release 3.0). Both tops laid out in under three
minutes each, reusing the partitions' layouts, which the RTL change does
not touch. Apart from the bench-based groups, which failed on the old
bench as expected, and ``levels``, because the partitions' reports predate
the RTL change, the 16-class top missed one goal of its own::

    fail top_power_mw: 13.588 (at most 13.5)

The top's own power had been 13.042 mW in release 3.0. The clock buffers
alone rose from 6.82 to 7.33 mW. The sinks of the line tree stood where
they were, yet the tree builder built it two levels deeper, with 75
buffers against 67 and 21.5 mm of wire against 19.5 mm, and the core and
AXI trees one and two levels deeper. Every buffer of the top's trees was a
``clkbuf_16``, the only cell in the tree list, so each extra level cost a
full-size buffer. The top trees then came later than the partitions' mean
plus the route lead, and the branches of the H took a delay cell (pins at
2.194 ns against 2.010 ns).

Clock trial (clock-3.1, the same placement). With ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16`` in the top's tree list, as the partition
has, the tree builder sizes each buffer by its load. A power estimate with
sign-off's activity, which gives 13.588 mW on the pre-run's routed layout
with sign-off's parasitics, read 12.961 mW at the clock stage before and
11.916 mW after. The branches need no delay cell again (pins 1.811 to
1.827 ns), and ``signoff run --only parasitics,corners,slack,electrical,
clocks,power`` passed: setup +0.778 ns, hold +0.102 ns, skew 0.620 ns.
The trunk and the H keep ``clkbuf_16`` (ab0c8d1).

Release run (run release-3.1).

Release run (run release-3.1, commits a300fad and b35c2ea, in the working
checkout at 4 threads, with the partitions' layouts of release 3.0, which
the fix does not touch). Both tops were laid out in under three minutes
each. Sign-off ran at all four levels with ``--record``::

    SIGNOFF PASS rx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rx_lane_c8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN nene_rx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
    SIGNOFF PASS nene_rx_c8: 30 passed; not applicable: frozen, rebuilt, faults, record

The first runs of both tops started beside the partitions' and stopped at
lvs, which wants the partitions' own runs to have finished; they were
started again once the partitions had passed. ``nene_rx`` is open only on
release 1.2's cell-area goal (147,197 against 130,000 um2), listed in
``signoff/pending`` with this run's figures. The project's checks passed at
both products, but for ``nene_rx``'s repair cells (7,145 against 4,172),
listed too. The faults of the top's configuration, the three of this fix
among them, were all caught (8 of 8).

The derivative's first layout with the smaller clock buffers (c8-3.1)
passed sign-off, but the project's checks found two faults::

    FAIL fe_inputs: the top takes 6.567 ns at u_lane2, budget 6.000 ns
    FAIL hold: worst slack -0.019 ns, total negative slack -0.037 ns   (shift, ff)

Its trees came later than its partitions' registers, so the balance step
gave the H's branches a delay cell (pins at 2.188 to 2.227 ns against 1.724
ns). The top's hold repair then turned the input buffer of ``fe_err[91]``
into a ``dlygate4sd3_1`` of 1.28 ns, and the AXI registers came 0.3 ns
before the flat design's output reference in ``shift``. The estimate gave
the derivative's top 12.429 mW with the smaller cells and 12.394 mW
without, so the derivative keeps ``clkbuf_16`` alone (b35c2ea), and the
layout above is that one.

The whole runs wrote their rows into ``runs/signoff.csv``, but the rows of
``rx_lane``, ``rx_lane_c8`` and ``nene_rx`` were lost from the working tree
before they were committed. The partitions' rows come from ``signoff run
--only bench,size,slack,power,routing,parasitics,corners,electrical,record
--record`` on the same layouts and bench, and they equal the lost ones.
``nene_rx``'s come from a second whole run with ``--record``, whose verdict
is the one above.

Figures
-------

The products side by side, from run release-3.1. Timing is at ss for setup
and at ff for hold. Flat timing is the project's check with all four
instances and sign-off's parasitics. SRAM figures rest on typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx_lane``
     - ``rx_lane_c8``
     - ``nene_rx``
     - ``nene_rx_c8``
   * - cell area (um2)
     - 123,951
     - 104,403
     - 147,197
     - 139,195
   * - setup slack (ns)
     - +0.767
     - +1.218
     - +0.778, flat +0.766
     - +1.312, flat +1.215
   * - hold slack (ns)
     - +0.088
     - +0.044
     - +0.102, flat +0.055
     - +0.101, flat +0.005
   * - insertion (ns)
     - 2.303 in the partition
     - 2.202 in the partition
     - 4.160 to the latest sink
     - 3.877 to the latest sink
   * - skew (ns)
     - 0.137
     - 0.237
     - 0.620 (project check 0.621)
     - 0.429 (project check 0.579)
   * - partition clock pins
     -
     -
     - 0.038 ns apart, latest 1.710 ns
     - 0.023 ns apart, latest 1.675 ns
   * - top's own power (mW)
     -
     -
     - 12.484
     - 12.325
   * - standby
     -
     -
     - 5.6%
     - 6.4%
   * - static IR drop, worst rail
     - 0.038%
     - 0.032%
     - 0.368%
     - 0.342%
   * - repair cells at the top
     -
     -
     - 7,145
     - 6,071
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20

The tops before and after the fix, release 3.0 against release 3.1:

.. list-table::
   :header-rows: 1

   * - figure
     - ``nene_rx`` 3.0
     - ``nene_rx`` 3.1
     - ``nene_rx_c8`` 3.0
     - ``nene_rx_c8`` 3.1
   * - cell area (without spares)
     - 146,861 (143,528) um2
     - 147,197 (143,504) um2
     - 140,458 (137,035) um2
     - 139,195 (136,222) um2
   * - setup, hold
     - +0.610, +0.101 ns
     - +0.778, +0.102 ns
     - +1.400, +0.099 ns
     - +1.312, +0.101 ns
   * - flat hold at ff
     - +0.059 ns
     - +0.055 ns
     - +0.017 ns
     - +0.005 ns
   * - ``fe_`` inputs, outputs taken
     - 5.855, 5.811 ns
     - 5.844, 5.792 ns
     - 5.948, 5.898 ns
     - 5.898, 5.861 ns
   * - insertion, skew, pin spread
     - 4.328, 0.537, 0.042 ns
     - 4.160, 0.620, 0.038 ns
     - 4.080, 0.429, 0.059 ns
     - 3.877, 0.429, 0.023 ns
   * - top's own power
     - 13.042 mW
     - 12.484 mW
     - 12.895 mW
     - 12.325 mW
   * - repair cells
     - 7,283
     - 7,145
     - 6,570
     - 6,071
   * - scan flops
     - 8,840
     - 8,853
     - 7,779
     - 7,792

The derivative's column of release 3.0 comes from its pre-run, whose
layout the release run shared.

After the release run
---------------------

Two commits to the partition's own bench followed, which touch neither the
RTL, the constraints nor the flow, so the layouts and sign-off's layout
and timing figures stand. 6fd08c4 sends every 10-bit group from both
disparities through each of the four decoders (8,192 groups in 2,092 link
words), where the bench had sent them through symbols 1 and 3 only.
7dc4cf8 checks in every cycle that each ``sts_`` code equals its ``fe_``
code and that the ``fe_`` codes equal the override or reset codes in use,
and walks a one and a zero through every override value. ``signoff run
--only lock,design,bench,mutants,coverage`` then gave::

    rx_lane     mutants 30 of 30 and 20 of 20; lines 99.6%, branches 99.5%
    rx_lane_c8  mutants 29 of 30 and 20 of 20; survivor 11 (stats_count.sv:83, bit 11 held at 0)

Mutants 12 and 17 are caught by ``rx_lane_tb``. Counted by the top's bench
alone, as a release counts, ``rx_lane_c8`` reads 83.3%, under the 85% bar.

``make handoff`` on 8c8fe66 wrote the views of all four levels from the
release run's sign-off folders. All 48 slack read-backs equal the
signed-off figures, and the manifests give the verdicts PASS, OPEN, PASS
and PASS.

Not run or open
---------------

- Mutants 17 (the K29.7 term of symbol position 2's decoder inverted) and
  12 (``sts_ref[4]`` held at 0) survived at both partitions, and mutant 11
  (bit 11 of a statistics count held at 0) at ``rx_lane_c8``. The first
  survived release 3.0 too and was not listed then; the second was caught
  by the workload run in release 3.0 and is no longer, since the bench
  follows the new write timing. The derivative's top leaves control mutant
  99 (``pending_addr`` of a lane's statistics loading with every
  ``es_rd_req``). See After the release run.
- The derivative's flat hold at ff is +0.005 ns, on ``s_axi_bresp`` in
  ``shift``.
- The two products' top trees are built from different cell lists.
- The review of the fix ran after the RTL was committed and the tops were
  laid out once.
- No case runs an assertion of the AXI reset inside the deciding flop's
  setup and hold window; a zero-delay simulation cannot show it.
