Release 2.1
===========

Release 2.1 is commit f9627ac: release 2.0 at the 90 MHz grade with
clusters of spare cells in the base layers of both levels (design plan,
Spare cells; ``runs/spares-2.1.rst``). The RTL, the held bench, the
constraints, the outline and the pin plan are release 2.0's.

The release run: a fresh clone of f9627ac, placed so that the lock
item is judged, with an empty ``build/`` and an empty HOME, ran
``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8``, which exited
0 after 31 min 46 s::

    SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN nene_rx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
        goals cell_area_um2 fail 1.4595e+05 (at most 1.3e+05)
        goals grade_cell_area_um2 pass 1.4595e+05 (at most 1.509e+05)
        goals top_power_mw pass 13.369 (at most 13.5)
    check check-repair-cells: OPEN, listed in signoff/pending
    check check-spares: PASS

The lock item passed at both levels, and every record figure matched
``runs/signoff.csv``, which ``signoff run --record`` had written at both
levels on the layouts of an earlier clone of the same flow (R2 of
``runs/spares-2.1.rst``). The only open items are release 1.2's goal on the
top's cell area and the top's repair-cell count, both listed in
``signoff/pending``. Every other project check passed, the spare check
among them, and the release's own goals are met.

Spares
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx_lane``
     - ``nene_rx``
   * - clusters, each of one ``sdfrtp_2``, ``mux2_2``, ``nand2_2``,
       ``nor2_2``, ``inv_2``, ``xor2_2``, ``buf_4``, ``diode_2``, ``conb_1``
     - 25 (225 cells; 100 clusters in the chip's four instances)
     - 39 (351 cells)
   * - area, share of release 2.0's cells (band 1.5% to 3%)
     - 2,252.2 um2, 1.84% of 122,640
     - 3,513.4 um2, 2.43% of 144,825
   * - cell area with / without spares (goals)
     - 127,206 / 124,954 um2 (136,300 / 132,700)
     - 145,946 / 142,433 um2 (150,900 / 146,600)
   * - register to nearest full cluster: worst / 95th percentile (D)
     - 124.8 / 106.3 um (150)
     - 230.3 / 169.3 um (250)
   * - spares at GDS against placement
     - 225 of 225, same names and cells
     - 351 of 351, same names and cells

Before and after
----------------

Release 2.0's figures come from run release-2.0, release 2.1's from this
run, both at 90 MHz. Repair cells are counted by ``scripts/repair_cells.py``
(spares apart). Power by group is the sum over sign-off's instance table,
as in ``runs/release-2.0.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup slack at ss: ``rx_lane`` / top / flat
     - +1.138 / +1.034 / +0.475 ns
     - +1.486 / +1.482 / +1.176 ns
   * - hold slack at ff: ``rx_lane`` / top / flat
     - +0.066 / +0.058 / +0.006 ns
     - +0.080 / +0.100 / +0.097 ns
   * - flat hold slack at ss
     - +0.141 ns
     - +0.267 ns
   * - ``fe_`` inputs / outputs taken of 6.0 ns
     - 5.791 / 5.658 ns
     - 5.831 / 5.701 ns
   * - north inputs / outputs taken of 2.778 ns
     - 1.257 / 0.738 ns
     - 1.181 / 0.798 ns
   * - scan inputs / outputs taken of 7.5 ns in ``func``
     - 6.784 / 5.295 ns
     - 5.716 / 5.147 ns
   * - cell area: ``rx_lane`` / top
     - 122,640 / 144,825 um2
     - 127,206 / 145,946 um2
   * - cell area without spares: ``rx_lane`` / top
     - 122,640 / 144,825 um2
     - 124,954 / 142,433 um2
   * - placed cells (fill and taps aside): ``rx_lane`` / top
     - 11,919 / 13,202
     - 12,209 / 13,474
   * - repair cells of the top, spares apart (limit 4,172)
     - 7,361
     - 7,204
   * - slew, capacitance and fanout buffers
     - 1,334
     - 1,368
   * - placement and setup rebuffering
     - 3,930
     - 3,967
   * - hold cells
     - 630
     - 413
   * - clock tree
     - 282
     - 304
   * - port buffers
     - 776
     - 770
   * - rebuilt logic, antenna buffers and ties
     - 409
     - 382
   * - ``rx_lane``: clock / sequential / combinational, macro view
     - 4.19 / 7.41 / 3.01 mW, 4.99 mW
     - 4.11 / 7.41 / 3.16 mW, 4.99 mW
   * - top's own power (goal 13.5 mW)
     - 12.757 mW
     - 13.369 mW
   * - top: clock / sequential / combinational
     - 6.68 / 4.82 / 1.26 mW
     - 7.32 / 4.83 / 1.23 mW
   * - standby standard-cell power, share of full load
     - 4.34 of 74.02 mW, 5.9%
     - 4.59 of 74.90 mW, 6.1%
   * - insertion to the latest sink / in a partition at ss
     - 4.516 / 2.442 ns
     - 4.344 / 2.338 ns
   * - skew over the flat design at ss
     - 0.519 ns
     - 0.425 ns
   * - partition clock pins apart at ss, latest pin
     - 0.028 ns, 1.734 ns
     - 0.005 ns, 1.812 ns
   * - static IR drop, worst rail: ``rx_lane`` / top
     - 0.038% / 0.373%
     - 0.038% / 0.377%
   * - partition utilization
     - 49.5%
     - 50.1%
   * - wire length: ``rx_lane`` / top
     - 0.517 / 1.847 m
     - 0.522 / 1.815 m

The spares cost 2,252 um2 in the partition and 3,513 um2 at the top. The
partition's cells without them grew by 2,314 um2 over release 2.0, the
top's fell by 2,392 um2: placement and repair landed differently around
the clusters, and each level met its timing with more slack. The top's
hold cells fell from 630 to 413 with the new placement. Its own power rose
by 0.61 mW, nearly all in the clock tree, for which the tree builder made
260 buffers against 233. Flat hold at ff, +0.006 ns on ``scan_in[4]`` into
its retiming flop in release 2.0, is now +0.097 ns on ``fe_err`` inputs of
the partitions, and every scan port has more; the spares moved it the
right way, so no fix was needed.

What was not run
----------------

Scan capture at the ``clk`` rate, measured once on release 2.0, was not
measured again. No later change has used a spare, so the spare check's list
of used spares and the plan's rules for such a change are untried.

Hand-off
--------

``make handoff`` in the same clone exited 0 after 2 min 28 s. Both
manifests name commit f9627ac, with verdicts PASS (``rx_lane``) and OPEN
(``nene_rx``). Each level's views gain ``LEVEL.spares.tsv``, the spares by
instance, cell and location from the routed database (225 and 351 rows),
and all 24 read-backs of the packaged constraints give sign-off's slacks.
