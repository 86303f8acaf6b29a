Release 2.2
===========

Release 2.2 is commit 24b0b31: release 2.1 with the timing-unlock
interrupt made in metal on its routed top, with 34 of the top's spares and
no cell added (design plan, Timing-unlock change; ``runs/eco-2.2.rst``).

Release run
-----------

A fresh clone of 24b0b31 beside the lock, with an empty ``build/`` and an
empty HOME, ran ``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8``:

::

    SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN nene_rx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    check check-repair-cells: OPEN, listed in signoff/pending
    SIGNOFF OPEN nene_rx-eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
    check check-repair-cells (eco): OPEN, listed in signoff/pending
    check check-spares (eco): OPEN, listed in signoff/pending
    exit 0

It took 65 min 39 s. Every other project check passed, on release 2.1's
top (rebuilt in the same run) and on the ECO top: check-grade, flat timing
in both modes, port budgets, the clock, utilization, the spares (release
2.1's top), standby power, the four-state check, the scan shift of all 20
chains and the reset ports. The goals that are open at both tops are
release 1.2's cell area (145,946 against 130,000 um2); the ECO's own goals
pass: cells_added 0, nets_rerouted 192 of 316, the period, the grade's
cell area and the top's own power (13.431 of 13.5 mW).

``make handoff`` then packaged release 2.2:

::

    gds_layers_bad: failed as expected
    gds layers: mcon, met1, via, met2, via2, met3, via3, met4, via4, met5 differ; 0 outside metal and via; same geometry on li1; 0 cell differences
    func ss_100C_1v60 setup: 1.200 ns read back, as signed off
    exit 0

It took 3 min 0 s. The manifests name 24b0b31 with verdicts PASS (the
partition) and OPEN (the top), the spare list marks 34 of the top's 351
spares used and none of the partition's, and all 24 read-backs of the
packaged SDC match the signed-off slacks.

Before and after
----------------

Release 2.1's figures are those of run release-2.1 on commit f9627ac. The
release run rebuilt that layout from the same inputs and gave the same
figures for it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - spares used
     - none
     - 34 of 351 in clusters 09, 11, 12, 22, 24, 26, 32 and 36: 7
       ``sdfrtp_2``, 8 ``mux2_2``, 5 ``nand2_2``, 3 ``nor2_2``, 3
       ``inv_2``, 1 ``xor2_2``, 4 ``buf_4``, 3 ``conb_1``
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 (sign-off's frozen figures)
   * - nets rerouted
     - 
     - 192 (goal 316), 79 of them touched by the patch
   * - GDS layers that differ
     - 
     - mcon, met1, via, met2, via2, met3, via3, met4, via4, met5; li1
       shapes differ only as via landing pads inside pins
   * - worst setup at ss, top
     - +1.482 ns
     - +1.200 ns, the same path (``read_addr[1]`` to ``reply_data[24]``),
       whose inverted copy ``net1075`` now also feeds the word-4/5 select
   * - worst hold at ff, top
     - +0.100 ns
     - +0.084 ns
   * - flat setup at ss, func
     - +1.176 ns
     - +1.174 ns
   * - flat hold at ff, func and shift
     - +0.097 ns
     - +0.084 ns
   * - flat hold at ss, shift
     - +0.267 ns
     - +0.257 ns
   * - worst new path (stage's extraction)
     - 
     - setup +1.72 ns into ``s_axi_rdata[1]`` (the ``ID`` XOR), +4.71 ns
       into ``event_held[4]``; hold +0.11 ns into ``s_axi_rdata[0]``,
       +0.21 ns into ``IRQ_STATUS[4]``
   * - worst slew of a touched net (stage's extraction)
     - 
     - 0.676 ns (bound 0.68, limit 0.75)
   * - top's own power at the workload
     - 13.369 mW
     - 13.431 mW (goal 13.5): clock +0.027 and sequential +0.033 mW for
       the seven new flops
   * - standby
     - 6.1% (4.59 of 74.90 mW)
     - 6.2% (4.62 of 74.94 mW)
   * - insertion, partition and core
     - 2.338 and 4.344 ns
     - 2.338 and 4.344 ns
   * - skew, flat
     - 0.425 ns
     - 0.422 ns
   * - partition clock pins apart, latest
     - 0.005 ns, 1.812 ns
     - 0.005 ns, 1.813 ns
   * - static IR drop, top
     - 0.377% (VDD), 0.352% (VSS)
     - 0.378%, 0.352%
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
   * - spare reach, worst and 95th percentile
     - 230.3 and 169.3 um
     - 676.3 and 604.5 um, open (``check-spares-eco``)
   * - wire length, top
     - 1.815 m
     - 1.826 m

Scan coverage: the seven used spare flops are on no chain, so scan neither
loads nor observes them. The 20 chains still shift intact.

What failed or went unchecked
-----------------------------

- The spare check on the ECO layout fails its reach, listed as pending.
- The review's "not shown" items were not run: a lock falling in the 256
  cycles after ``es_done``, the edge of the 80-cycle window of a scan, and
  scan capture at the ``clk`` rate through the longer read path of bit 4.
- The design review ran after the patch had first been applied on a trial
  layout, not before.
