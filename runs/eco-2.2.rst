Release 2.2 ECO trials
======================

The timing-unlock change was made on copies of release 2.1's routed top
(build of f9627ac) with ``flow/nene_rx/eco_spares.tcl``, at 6 or 8 threads.
Each trial takes about 10 s. The figures below are the stage's own, on its
extraction, unless a row names sign-off.

First design: the lock from the partition pins
----------------------------------------------

The first patch detected the fall at the banks, from the partition's
``sts_timing_lock`` pin and the bank's copy, and sent one net a lane to the
sequencer through spare buffers (up to 2.2 mm for lane 3). On the router's
estimates at ss:

::

    spare_34_nor/Y                          0.75    2.53   -1.78 (VIOLATED)
    u_lane1/sts_timing_lock                 0.75    1.24   -0.49 (VIOLATED)
    _06028_/Y                               0.75    0.99   -0.24 (VIOLATED)

A ``nor2_2`` cannot drive 640 um to the first repeater, and the partition's
output pin, a weak driver, took 1.24 ns with the 240 um branch to the
nearest cluster of lane 1's bank. No cluster lies within 200 um of that
bank. The design moved to one armed flop a lane in the sequencer, which
takes the lock from the repeater chains that already bring it there, in
both polarities, and sets ``IRQ_STATUS[4]`` one cycle later (interface
document, Timing unlock).

Map of the armed design
-----------------------

The gates lie around the register file, where the five nearest clusters
hold one gate of each kind. Trials gave the slews that set the plan's map
rules (design plan, Timing-unlock change):

.. list-table::
   :header-rows: 1

   * - trial
     - net
     - slew at ss
     - cause, and the fix that followed
   * - 3
     - ``_06028_`` (``nand2_1``, 3 loads)
     - 1.01 ns
     - 166 um of new wire on an x1 gate; a spare buffer beside it
   * - 3
     - ``spare_22_nor/Y``, ``spare_24_nor/Y``
     - 1.31, 1.40 ns
     - ``nor2_2`` over 250 to 300 um; each ``nor2_2`` drives its own cluster
   * - 3
     - ``spare_26_flop/D`` hold at ff
     - -0.121 ns
     - ``event_held[4]`` on a ``clk`` leaf 0.46 ns ahead of the ``axi_clk``
       leaf of ``IRQ_STATUS[4]``; the holder moved to another cluster and
       leaf (+0.073 ns)
   * - 5, 6
     - ``_02021_``, ``_04787_``, ``read_word``
     - 0.82 to 1.01 ns
     - weak taps and a 570 um mux net; a buffer beside the decode, the irq
       mux beside its term, the cluster's buffer after the word mux

Trial 7 had no pin over the 0.75 ns limit, setup +1.235 ns and hold
+0.073 ns, 0 cells added, 0 route DRC and 0 antenna faults.

Sign-off of trial 7, and the review
-----------------------------------

Sign-off of trial 7 passed frozen, equivalence, rtl, crossings, slack,
electrical, LVS, IR and grid. The bench failed only on the new ``ID`` and
interrupt mask, since the bench patch was not yet written. The design
review (doc/design_review.rst, R22-1 to R22-9) then showed:

- Eight of the H's ten nets lost their wires in detailed routing, and the
  partition pins moved from 0.005 to 0.069 ns apart. The stage's
  obstruction over the H's band covered the H's own met5 wires, and the
  keep-outs beside them gave the router the same cause. With neither, and
  the touched nets held to met1 to met4, all ten keep their wires.
- ``armed0`` took a net named as a leaf that drives a ``clkbuf_16`` and a
  clock gate, 1.6 ns early. A leaf is now a net that drives only register
  clock pins.
- Sign-off counted 498 rerouted nets, against a bound of 308.
- Three tapped nets reached 0.663 to 0.684 ns at sign-off, over the 0.6 ns
  that the reach keeps. The stage now lists every touched pin over 0.6 ns
  and stops over 0.68 ns.

Trial 10, the layout of release 2.2
-----------------------------------

::

    eco: 34 spares used, 79 nets touched
    eco: 10 of 10 clock trunk and H nets keep their wires after the detailed route
    eco: 0 nets break the antenna rules
    eco: 21 pins of touched nets over 0.6 ns, bound 0.68 ns
    eco:   spare_24_nand/B                          0.676 ns
    worst slack max 1.243
    worst slack min 0.075
    eco: 0 cells added, 0 removed, 0 moved or resized

Sign-off of trial 10 with release 2.1's bench (commit 4d1be41):

::

    PASS  frozen       4 of 4 items passed, 266 s
    PASS  equiv        6 of 6 items passed
    PASS  slack        48 of 48 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 231 s
    PASS  drc          3 of 3 items passed, 882 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail cell_area_um2: 1.4595e+05 (at most 1.3e+05)
    SIGNOFF FAIL nene_rx-eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, goals, record

.. list-table:: Trial 7 against trial 10
   :header-rows: 1

   * - figure
     - trial 7
     - trial 10
   * - clock trunk and H nets keeping their wires
     - 2 of 10
     - 10 of 10
   * - partition clock pins apart, ss
     - 0.069 ns (review)
     - 0.005 ns
   * - skew over the flat design, ss
     - 1.598 ns (review)
     - 0.422 ns
   * - ``nets_rerouted``
     - 498
     - 192
   * - worst touched pin
     - 0.684 ns at sign-off
     - 0.676 ns on the stage's extraction

With the patched bench (commit 88af3c5) the same layout gave:

::

    PASS  bench        15 of 15 items passed, 981 s
    PASS  coverage     3 of 3 items passed, 1031 s
    PASS  mutants      2 of 2 items passed, 1729 s
    OPEN  goals        9 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nene_rx-eco (not signed off): 30 passed; failed: record; open: goals; not applicable: rebuilt, faults

The record was then written with ``--record`` on the checks that give the
main figures, and every project check on the ECO layout passed but the
listed repair-cell count and the spare reach (``check-spares-eco``).

Mutants of the new logic
------------------------

Sign-off's draw of 30 mutants on the ECO configuration (commit 88af3c5)
put none into the new logic (29 of 30 caught; the survivor is release
2.1's ``sts_tap`` without reset). Five mutants of the new logic were made
by hand in copies of the patched RTL, each built with the bench as
sign-off builds it and run on ``training`` and ``registers`` (seed 1):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - first failure
   * - status without the event
     - ``IRQ_STATUS[4]`` takes no held event
     - training, 42 errors: "lane 0 in READY: irq rose at no edge, at U+4
       expected"
   * - armed without ``READY``
     - ``lock_armed <= sts_timing_lock``
     - training, 12 errors: "lane 2 leaving READY at U-2: irq rose at U+4
       ... for a fall that must set nothing"
   * - ``irq`` without bit 4
     - ``irq <= |(irq_status[3:0] & irq_enable[3:0])``
     - training, 23 errors: "irq rose at no edge, at U+4 expected"
   * - old ``ID``
     - 0x4E52_5801
     - registers, 3 errors, and training, 1 error: "register 0000 reads
       4e525801, 4e525802 expected"
   * - event not held
     - ``event_held[4]`` cleared in the cycle after it is set
     - training, 5 errors: "lane 1 in the re-track before its scan's first
       freeze: irq rose at no edge, at U+5 expected"

All five were caught. No check repeats this hand-made draw.
