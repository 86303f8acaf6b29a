Release 3.0
===========

Release 3.0 is the first sign-off of both products from one RTL: the
16-class ``rx_lane`` and ``nene_rx`` and the eight-class ``rx_lane_c8`` and
``nene_rx_c8``. Besides release 2.2's change in the RTL and the derivative
(``fold-3.0.rst``, ``top-3.0.rst``, ``c8-1.rst``), it carries two design
fixes, so all four levels were laid out again.

Fixes
-----

- Decoder (``rtl/lane/dec8b10b.sv``, commit 181672f). The K flag came from
  the 6b sub-block and the 4b pattern alone, so an invalid group such as
  ``110110 0111`` (D27.3 from RD- with bit g flipped) decoded as a K
  character. The line slice skipped that payload word, and the line was
  abandoned 139 cycles after its first marker. ``k`` is now set for the
  twelve special groups of either column only. The bench sends such groups
  inside a line's payload (77da5a0) and checks the lane's decoder on every
  10-bit group from both disparities (0b06eb2). Both fail on the RTL before
  the fix.
- AXI reset (``rtl/top/axi_slave.sv``, ``clk_rst.sv``, commits d03b21e and
  72c1940). The AXI reset synchronizer cleared ``write_ready`` and
  ``read_ready`` at once, and these were the load enables of the register
  file, the lane write bus, the read address and ``stat_request``, which
  the AXI reset does not clear. The interface state is now cleared from
  ``u_axi_state_sync``, a ``clk`` copy of the synchronized reset, and the
  ports are gated by the synchronizer itself. The new project check
  ``check-axi-reset`` (``scripts/check_axi_reset.tcl``) found a second path
  of the same kind on the fixed RTL, ``ARREADY`` into the lane banks'
  status clock gates, which 72c1940 closed. On the top synthesized from the
  RTL before d03b21e the check fails with 119 of 122 items (100 register
  file flops, 14 read address loads, ``stat_request`` and the four status
  gates). The release of the AXI reset now takes one ``s_axi_aclk`` cycle
  more, and the bench checks the new edges exactly (7a0db0b).

Runs
----

Pre-run (``/work`` clone of e2c3b44 at 4 threads, not committed). Both
products laid out in about six minutes each, and ``signoff run --only
logic,layout,timing,decks`` passed at all four levels, except that
``nene_rx_c8``'s lvs asked for the partition's own run first, which the run
on ``rx_lane_c8`` then gave. The project's checks on these layouts found one
fault: CI's spare check reads the scan-stitched placement, where global
placement had left ``u_stats/rd_addr[6]`` of ``rx_lane_c8`` over the middle
of the statistics macro::

    FAIL spare_reach: 1375 registers, worst 270.0 um (u_stats\/rd_addr\[6\]$_DFF_P_), limit 150.0 um

Detailed placement moves that register out, and every register is then
within 123 um of a cluster. The CI spare check and the spare check's broken
copy now read the detailed placement (0302c88).

Release run (run release-3.0, commit 129dae5). A fresh clone beside the
lock, with an empty ``build/`` and an empty HOME, ran ``make
signoff-product PRODUCT=`` and ``make signoff-product PRODUCT=c8`` side by
side with ``THREADS=4 PNR_THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``.
That is what ``make signoff`` runs, one product after the other.

::

    SIGNOFF PASS rx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN nene_rx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
    SIGNOFF PASS rx_lane_c8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``nene_rx_c8``'s sign-off in this run had passed its bench, placement and
lvs after 88 minutes but had not finished when these records were written.
Its layout is the pre-run's, byte for byte (the same ``final.def``), so its
column below comes from the pre-run's sign-off (every logic, layout,
timing and deck group passed) and from the project's checks on that
layout, with sign-off's parasitics: flat timing, port budgets of set c8-v1,
clock, utilization, repair cells (6,570 of 6,817), spares, the AXI reset
check, standby (6.6%), four-state, scan (20 chains) and reset ports all
passed. Budget set c8-v1 thus meets flat timing with extracted parasitics
as it stands (``fe_`` inputs 5.948 and outputs 5.898 of 6.0 ns), and its
one permitted revision is unused.

``nene_rx`` is open only on release 1.2's cell area goal (146,861 against
130,000 um2), which ``signoff/pending`` lists, and its project checks passed
but for release 1.2's repair-cell count (7,283 against 4,172), listed too.

Figures
-------

The products side by side, from run release-3.0. Timing is at ss for setup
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
   * - die area (um2)
     - 847,413
     - 601,076
     - 7,014,407
     - 5,497,753
   * - cell area (um2)
     - 123,951
     - 104,403
     - 146,861
     - 140,458
   * - macro area (um2)
     - 284,538
     - 190,713
     - 4,152,501
     - 3,167,156
   * - utilization
     - 49.7%
     - 50.7%
     - 62.2%
     - 61.1%
   * - wire length (m)
     - 0.516
     - 0.419
     - 1.961
     - 1.734
   * - power at the workload (mW)
     - 22.42
     - 19.13
     - 128.52 (top's own 13.042)
     - 115.23 (top's own 12.895)
   * - setup slack (ns)
     - +0.767
     - +1.218
     - +0.610, flat +0.609
     - +1.400, flat +1.215
   * - hold slack (ns)
     - +0.088
     - +0.044
     - +0.101, flat +0.059
     - +0.099, flat +0.017
   * - insertion (ns)
     - 2.302 in the partition
     - 2.208 in the partition
     - 4.328 to the latest sink
     - 4.080 to the latest sink
   * - skew (ns)
     - 0.137
     - 0.237
     - 0.537 (project check 0.538)
     - 0.429 (project check 0.545)
   * - partition clock pins
     -
     -
     - 0.042 ns apart, latest 1.880 ns
     - 0.059 ns apart, latest 1.872 ns
   * - static IR drop, worst rail
     - 0.038%
     - 0.032%
     - 0.375%
     - 0.347%

``nene_rx`` before and after the fold, release 2.2 (the ECO top on release
2.1's partition) against release 3.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 3.0
   * - partition cell area, utilization
     - 127,206 um2, 50.1%
     - 123,951 um2, 49.7%
   * - partition setup, hold
     - +1.486, +0.080 ns
     - +0.767, +0.088 ns
   * - top cell area (without spares)
     - 145,946 (142,433) um2
     - 146,861 (143,528) um2
   * - top setup, hold
     - +1.200, +0.084 ns
     - +0.610, +0.101 ns
   * - flat setup, hold at ff
     - +1.174, +0.084 ns
     - +0.609, +0.059 ns
   * - insertion, skew, pin spread
     - 4.344, 0.422, 0.005 ns
     - 4.328, 0.537, 0.042 ns
   * - top's own power
     - 13.431 mW
     - 13.042 mW
   * - standby
     - 6.2%
     - 6.2% (after 6f5e7e1)
   * - IR drop at the top
     - 0.378%
     - 0.375%
   * - wire length at the top
     - 1.826 m
     - 1.961 m
   * - repair cells at the top
     - 7,204
     - 7,283

The top's worst setup path is now a statistics reply into the read data
register (``u_ctrl/u_readout/state[0]`` to ``u_ctrl/u_axi/s_axi_rdata[12]``,
+0.610 ns), a ``clk`` to ``axi_clk`` path that the split of the read
channel's response flops changed. The partition's worst setup moved from
+1.486 to +0.767 ns with its new placement. Both are met with margin, and
neither was pursued further.

After the release run
---------------------

Three bench commits followed, none of which touches the RTL, the
constraints or the flow, so the layouts and sign-off's layout and timing
figures stand.

- 3711d0e moved the top bench's tasks into a class. The simulator had
  inlined all 80 of them into one coroutine of 250,643 lines, whose C++
  took 13 to 30 minutes to compile, and sign-off compiles the bench
  several times a level. The bench now builds in about 28 s. Every run
  log is the same as before, and coverage and mutant verdicts are
  unchanged. The order in which the simulator resumes waiting processes
  is kept by a list of waits in the dispatcher that never runs, which
  rests on the installed Verilator's scheduling.
- 5f41072 holds a second write and a second read behind a response that
  waits for BREADY or RREADY. Control mutant 92 (``!write_response`` held
  at 1), which survived the release run, is caught by it::

    92,control,caught,test=registers,"rtl/top/axi_slave.sv:78: '!write_response' stuck at 1 ..."

- 6f5e7e1 judges the AXI outputs 5 ns after ``s_axi_aresetn`` falls rather
  than 2 ns. In the release run, ``make check-power`` computed 6.2% but
  failed, because the routed netlist with unit flop delays clears the
  response and read-data flops between 2 and 2.5 ns after the fall::

    ERROR      46.4 ns: AXI outputs 0XXxxxxxxxx with s_axi_aresetn asserted

  On the same netlists with 6f5e7e1, ``make check-power`` passed (6.2%,
  4.54 of 73.72 mW). A copy of the slave whose ports wait for the ``clk``
  copy still fails the bench.

Not run or open
---------------

- Sign-off's bench, coverage, mutant and gatesim groups have not run on
  the bench of 3711d0e and later as one whole run. Separate runs of
  ``--only design,bench`` at all four levels and ``--only mutants`` and
  ``--only mutants,coverage`` at ``nene_rx`` passed on it.
