First closing run, closing-1
============================

``make signoff THREADS=8 PNR_THREADS=4`` in the working build at commit
20fe8b2: both levels rebuilt with the phase following ``F`` through a
dwell, the banks over their lanes, the scan retiming flops and the met5
clock H, then signed off. It took 26 minutes.

::

   SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL nene_rx (not signed off): 29 passed; failed: electrical, record
     electrical  slew/func/ss_100C_1v60: 3 pins over; worst rebuffer535/A 0.8551 ns (at most 0.75),
                 load_slew7690/A 0.758 ns (at most 0.75)
     record      cell_area_um2: 1.4567e+05, recorded as 1.4114e+05 (within 2.82e+03)
                 wire_length_um: 2.0092e+06, recorded as 1.8114e+06 (within 3.62e+04)

The project checks did not run, because ``make signoff`` stopped at the
first level that failed.

Diagnosis and fixes
-------------------

- The slews are on long nets from the register file to ``u_lane_if1``
  (``rebuffer531``, an ``inv_12``, into ``rebuffer535`` and a bank
  register) and on a chain of slew buffers. The repair at global routing
  held slews 20% under the limit, and the extraction after detailed
  routing found more load than that. At 40% under the limit the
  electrical check passes with no pin over, and the top keeps +1.53 ns of
  setup and +0.093 ns of hold (``--only parasitics,slack,electrical``).
- The record check compares the run's figures with ``runs/signoff.csv``,
  which still held pass-2's. The banks over their lanes, the retiming
  flops and the slew repair added 4,500 um2 of cells and 200 mm of wire.
  The figures are recorded again from the run that follows the fix.
- ``make signoff`` now runs the second level and the project checks even
  when a level fails, and fails at the end.

.. list-table::
   :header-rows: 1

   * - figure (``nene_rx``)
     - closing-1
     - after the slew fix
   * - pins over the slew limit at ss
     - 3 (worst 0.855 ns)
     - 0
   * - setup / hold at sign-off (ns)
     - +2.371 / +0.089
     - +1.530 / +0.093
   * - flat timing, setup ss / hold ff (ns)
     - not run
     - +1.233 / +0.093
   * - port budgets, ``fe_`` inputs / outputs (ns of 6.0)
     - not run
     - 5.886 / 5.769
   * - partition clock pins, project check at ss (ns)
     - not run
     - 0.067 apart

The mutant check passed at the top with two survivors: ``sts_tap`` without
its reset (see the design review) and a stuck-at-1 on the readout address
hold of ``u_lane3.u_stats.pending_addr``. The bars were met (29 of 30 and
19 of 20). The second cannot be seen at the top's ports: the top's readout
sets ``es_rd_addr`` only when it starts a read and starts none before the
reply, so the address that the stuck enable keeps loading never changes
while a request waits. Sign-off proved it equivalent in pass-2 and left
the proof unfinished in this run.
