Release 1.2
===========

Release 1.2 is commit 75c9dcc: the top rebuilt from RTL with release
1.1.1's function, its lane registers in the interface banks behind one
write bus and a read return per lane, and gates on its seldom-loaded
register groups. The partition is release 1.0's, rebuilt unchanged.

The release run: a fresh clone of 75c9dcc, placed so
that the lock item is judged, with an empty ``build/`` and an empty HOME,
ran ``make signoff THREADS=4 PNR_THREADS=4 SIGNOFF_JOBS=8``, which exited 0
after 30 min 8 s::

    SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN nene_rx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
        goals cell_area_um2 fail 1.3963e+05 (at most 1.3e+05)
        goals top_power_mw pass 10.745 (at most 11.94)
    check check-repair-cells: OPEN, listed in signoff/pending

The lock item passed at both levels, and every record figure matched
``runs/signoff.csv``, which an earlier ``make signoff --record`` of the same
flow had written (the run 1.2-J4 layout). The top's mutant draw caught 29
of 30 and 20 of 20; mutant 97 (the waiting readout's address, survivor 96
of release 1.0) was proved equivalent in this draw.

The only open items are the top's cell area (goal) and its repair-cell
count (project check), both listed in ``signoff/pending`` after the tries in
``runs/top-1.2.rst``. Every other project check passed.

Before and after
----------------

Release 1.1.1's figures come from run release-1.1.1 (the ECO layout) and
``runs/top-baseline.rst``; release 1.2's from this run. Repair cells are
counted by ``scripts/repair_cells.py`` on both layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
   * - top cell area (``cell_area_um2``)
     - 156,117 um2
     - 139,625 um2 (-10.6%)
   * - placed cells / synthesized cells
     - 14,378 / 6,086
     - 12,664 / 6,169
   * - flops of the top
     - 2,518
     - 2,285
   * - repair cells, all (limit 4,172)
     - 8,344
     - 6,638 (-20.4%)
   * - slew, capacitance and fanout buffers
     - 2,259
     - 1,799
   * - placement and setup rebuffering
     - 3,546
     - 3,503
   * - hold cells
     - 1,405
     - 163
   * - port buffers
     - 767
     - 767
   * - clock tree
     - 263
     - 268
   * - rebuilt logic, antenna buffers and ties
     - 104
     - 138
   * - top's own power at the workload (``power_mw - macro_power_mw``)
     - 15.92 mW
     - 10.75 mW (-32.5%)
   * - clock / sequential / combinational
     - 7.07 / 7.46 / 1.39 mW
     - 5.51 / 4.02 / 1.21 mW
   * - flops of the lane interface banks / register file
     - 3.455 / 0.931 mW
     - 0.860 / 0.200 mW
   * - standby standard-cell power, share of full load
     - 8.42 of 65.99 mW, 12.8%
     - 3.57 of 60.89 mW, 5.9%
   * - the top in standby / at full load
     - 8.08 / 15.46 mW
     - 3.23 / 10.37 mW
   * - wire length of the top
     - 2.152 m
     - 1.835 m
   * - setup slack at ss, top / flat
     - +1.115 / +1.116 ns
     - +1.660 / +1.234 ns
   * - hold slack at ff, top / flat
     - +0.091 / +0.091 ns
     - +0.007 / +0.019 ns
   * - ``fe_`` inputs / outputs taken of 6.0 ns
     - 5.905 / 5.751 ns
     - 5.906 / 5.737 ns
   * - skew over the flat design at ss
     - 0.515 ns
     - 0.447 ns
   * - insertion to the latest sink / in a partition at ss
     - 4.391 / 2.311 ns
     - 4.208 / 2.290 ns
   * - partition clock pins apart at ss, latest pin
     - 0.090 ns, 1.945 ns
     - 0.042 ns, 1.759 ns
   * - global-route overflow against the adjusted capacity
     - the ECO's nets 1,167 / 1,420 (edges / tracks)
     - 7,270 / 12,465, after repair 6,549 / 10,685; routed clean
   * - static IR drop of the top, worst rail
     - 0.373%
     - 0.333%

The banks' flops now draw a quarter of what they did: 729 of 1,124 never
changed in the workload, and the settings, status copies, statistics data
and eye-scan copies now load only when written, read or changed. The
register file lost its 272 per-lane registers. The clock power fell with
the leaves behind the gates. In standby only the banks' link-word registers
and flags load, so the top draws 3.23 mW instead of 8.08.

The global-route overflow counts edges over the capacity that the flow's
layer adjustments leave; every such edge still has free tracks, and
detailed routing, DRC and LVS are clean. It is higher than release 1.0's
(3,305 / 7,027) because the banks' read returns and write bus run along
the band over the partitions.

Checks
------

The project's checks, from the run's log::

    check flat-timing: PASS
    check port-budgets: PASS
    check check-clock: PASS
    check check-utilization: PASS
    check check-repair-cells: OPEN, listed in signoff/pending
    check check-power: PASS          standby_power_ratio_pct 5.9
    check check-xstate: PASS         0 unknown at RTL, synthesis and layout
    check check-scan: PASS           scan_chains_intact 20
    check check-reset-ports: PASS

Hand-off
--------

``make handoff`` in the same clone exited 0 after 2 min 9 s. Both manifests
name commit 75c9dcc, with the verdicts PASS (``rx_lane``) and OPEN
(``nene_rx``), and every packaged constraint set read back the signed-off
slacks. At that commit the hand-off's run check printed "verdict PASS" for
the top in its summary line although it had noted the OPEN verdict; the
line now prints the run's own verdict.

Not checked
-----------

The reset-value bench counts in ordinary sign-off runs only; at a release
(``--release``) the top's all-modules draw would be 28 of 30. The capture
timing at the ``clk`` rate was measured once (``runs/top-1.2.rst``), not
checked. Metal density is not checked, as before.
