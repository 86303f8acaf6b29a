Spare cells of release 2.1
==========================

These layouts added the spare clusters of the plan (Spare cells) to both
levels of release 2.0. They ran at 8 threads on the working tree that became
commit 793534a, the top at first with the partition views of release 2.0,
and each was judged by ``scripts/check_spares.tcl`` on its detailed
placement and its final layout. The RTL, the constraints and the rest of the
flow are release 2.0's.

A lattice, then a cover of the registers
----------------------------------------

The first sites came from a checkerboard lattice over each level's open
area, laid into release 2.0's global placement (S1). In the partition a
pitch of 110 um gave 32 clusters (2.29%) with the worst register 138.7 um
from a cluster. At the top, a pitch of 250 um gave 44 clusters (2.66%), but
the worst register lay 281.1 um away, since the lattice's row along the bank
strips keeps a point only every 500 um. A pitch small enough for the reach
(210 um) took 49 clusters, 3.0% of the top's cells, at the band's upper end.
Putting clusters only where registers are, the farthest uncovered register
first, covered the top with 36 clusters (2.18%, worst 212.1 um).

::

    S1, top, lattice at 250 um:  44 clusters  3853.7 um2  worst 281.1 um (u_ctrl/u_axi/read_addr[1])
    S1, top, cover at 225 um:    36 clusters  3153.0 um2  worst 212.1 um (u_slice2/staged)

Regions and resized flops
-------------------------

The first full layouts (S2) failed the check in two ways.

- At the top, setup repair in the clock stage resized every spare flop from
  ``sdfrtp_2`` to ``sdfrtp_1`` (it resized 6,853 cells, 2,840 of them
  down). The flops cannot be dont_touch while the tree is built, so they are
  held from the moment it stands.
- A cluster put at x = 5 um, inside the scan retiming strip at the west
  edge, was moved to x = 64 um by legalization, and ``s_axi_bresp[0]`` then
  lay 259.2 um from a cluster. The placer keeps every cell out of a region
  that is not its member. Taking the regions as keep-outs left the read
  data registers in the middle of a band over a macro out of reach, so a
  cluster that falls in a region joins it instead (S3: the partition's worst
  register at 133.1 um, the top's at 232.6 um).

After the review
----------------

The review (``doc/design_review.rst``, SP1 to SP9) added a diode to each
cluster, made the partition's D 150 um, and dropped lattice points that
served no register (S4: 26 clusters in the partition, 7 dropped, 1.91%,
worst 133.3 um). Sign-off of that partition passed every group it ran,
``equiv``, ``lvs``, ``slack`` and ``electrical`` among them, with the spares
in place. A cover alone at 125 um then gave 25 clusters (1.84%, worst
124.8 um) with no lattice at all (S5), so the lattice was dropped: both
levels now place clusters for registers only.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - clusters
     - area (um2)
     - worst register (um)
     - limit (um)
   * - S1 lattice
     - ``rx_lane``
     - 32
     - 2,802.7
     - 138.7
     - 250
   * - S1 lattice
     - ``nene_rx``
     - 44
     - 3,853.7
     - 281.1
     - 250
   * - S2
     - ``nene_rx``
     - 37
     - 3,240.6
     - 259.2 at placement
     - 250
   * - S3
     - ``rx_lane``
     - 32
     - 2,802.7
     - 133.1
     - 250
   * - S4
     - ``rx_lane``
     - 26
     - 2,342.2
     - 133.3
     - 150
   * - S5
     - ``rx_lane``
     - 25
     - 2,252.2
     - 124.8
     - 150
   * - S5
     - ``nene_rx``
     - 37
     - 3,333.2
     - 220.4
     - 250

The first full run
------------------

``make signoff`` from a clone of a1c68ce (R1) rebuilt both levels with
their spares and ran every check. Sign-off passed every item at both levels
but the figures that ``runs/signoff.csv`` still held from release 2.0
(``record``), and at the top the grade's old cell goal of 146,600 um2
(147,296 um2 with the spares; commit d27eed7 added their 3%). Every project
check passed, the spare check among them, but the listed repair-cell count.
Equivalence, crossings, gate simulation, LVS, DRC, the four-state check and
the scan shift through the 20 chains all passed with the spares in.

The clock check passed, but it showed a fault. The partition clock pins lay
0.087 ns apart at ss (0.028 ns in release 2.0), and the top's own power rose
from 12.757 to 13.482 mW, 0.018 mW under its goal of 13.5 mW:

::

    PASS pin_match: partition clk pins within 0.087 ns of each other, limit 0.10
    u_lane1  clk pin 1.882   u_lane3  clk pin 1.795    (sign-off parasitics, ss)
    clk_east  805.3 um: met5 388.2, met4 415.3   (release 2.0: 646.3 um, met5 643.3)

The H had left its met5 band. Release 2.0's global route had warned that
the tracks could not carry the wires and routed met5 off the platform's
tracks, in step with the power straps, which is where the branch keep-outs
expect the branches. R1's placement was less congested (3,487 gcell edges
over the adjusted capacity, against 6,721), so the router kept to the
platform's met5 tracks, which lie 1.02 um off the straps. The keep-outs then
blocked the tracks that the branches needed, and the branches ran on met4,
against its direction, between the met4 straps. Commit 2a4f0c2 lays the
top's met5 tracks in step with the straps at the floorplan. With that (R2)
the branches are back on met5 at y = 677.28 and 684.08 um, and the layout's
own clock report puts the four pins within 0.013 ns at ss.

R2 moved the top's lowest VDD strap, which lies below the partitions, from
y = 5.10 to 4.08 um onto the new tracks, so sign-off's IR drop item stopped
on a feed point that lay on no wire. The feed points were written again
from the routed DEF by ``scripts/power_sources.py`` (commit 863c437), and
the drop is 0.377% on VDD and 0.352% on VSS in R2's full run, against
0.373% and 0.348% in release 2.0. ``signoff run --record`` then wrote ``runs/signoff.csv`` from
R2's layouts at both levels, one level after the other in one checkout.
Two tries failed first: with the levels side by side, and with the top in
another checkout of the same build, the top's run found no report of the
partition that had judged the same GDS, failed its ``levels`` and ``lvs``
items and counted the partitions' power as zero.

.. list-table:: Release 2.0 against R1 and R2 of release 2.1
   :header-rows: 1

   * - figure
     - release 2.0
     - R1 (a1c68ce)
     - R2 (863c437)
   * - setup at ss: ``rx_lane`` / top
     - +1.138 / +1.034 ns
     - +1.486 / +1.042 ns
     - +1.486 / +1.482 ns
   * - hold at ff: ``rx_lane`` / top / flat
     - +0.066 / +0.058 / +0.006 ns
     - +0.080 / +0.101 / +0.076 ns
     - +0.080 / +0.100 / +0.097 ns
   * - partition clock pins apart at ss
     - 0.028 ns
     - 0.087 ns
     - 0.005 ns
   * - top's own power (goal 13.5 mW)
     - 12.757 mW
     - 13.482 mW
     - 13.369 mW
   * - top cells, spares included
     - 144,825 um2
     - 147,296 um2
     - 145,946 um2
