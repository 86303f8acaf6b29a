16-class top at release 3.0 (runs fold-1, fold-2, base-3.0)
===========================================================

The top was laid out three times from the folded RTL with 8 threads, and
timed, clocked and powered by sign-off (``--only
slack,clocks,electrical,power``, fold-1 in full):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 2.2
     - fold-1 (bda5df2)
     - fold-2 (trial)
     - base-3.0
   * - setup slack, ss
     - +1.200 ns
     - +0.896 ns
     - +0.191 ns
     - +1.284 ns
   * - hold slack, ff
     - +0.084 ns
     - +0.097 ns
     - +0.038 ns
     - +0.085 ns
   * - clock skew
     - 0.422 ns
     - 0.754 ns
     - 0.599 ns
     - 0.531 ns
   * - clock latency
     - 4.300 ns (release 2.1)
     - 4.462 ns
     - 4.131 ns
     - 4.283 ns
   * - clock power
     - 7.178 mW (release 2.1)
     - 7.759 mW
     - 7.348 mW
     - 7.049 mW
   * - top's own power (goal 13.5 mW)
     - 13.431 mW
     - 14.011 mW
     - 13.597 mW
     - 13.296 mW

Fold-1 and fold-2 are described in ``fold-3.0.rst``. Fold-1 used release
2.1's flow on the netlist of the fold alone, and fold-2 added ``-max_skew``
to the top's tree builds. Base-3.0 is release 2.1's flow again, unchanged,
on the netlist that also carries the class count's ``CLASSES`` register
(26 cells more than fold-1) and on the partition views rebuilt from the
new RTL. Its core tree has five levels again, and every figure is within
its goal with the margins of release 2.2.

The three runs differ by their netlists and one tree setting, yet the top's
power moved by 0.7 mW and its skew by 0.22 ns. The tree builder's levels
follow the placement of a few far register groups (the interface banks'
gates), which a small change of the netlist moves. Base-3.0 is kept as it
stands, and the release run repeats it exactly, since synthesis and layout
repeat at a fixed thread count. Changes of the clock structure made in a
separate trial clone (the banks clocked from their lane's branch of the H,
the branches delayed only past the route lead, the trees kept out of the
rows between each partition and its bank) were not taken into this
release, because the unchanged flow met every goal. The sensitivity of the
top's tree to small netlist changes stays an open item.
