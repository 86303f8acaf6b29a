# Nene-RX

Nene-RX is the four-lane adaptive-equalizer receiver core of an 8K TV source
driver, built in sky130hd for a 90 MHz core clock (3.6 Gb/s a lane). Each
lane adapts a CTLE, a five-tap DFE and the error-slicer reference by
sign-sign LMS, recovers the sampling phase
with a baud-rate Mueller-Muller loop, and aligns, decodes and descrambles its
8b/10b link. The top deskews the four lanes, double-buffers each display line
in four SRAM macros and sends it to the output latches at 128 bits a cycle,
and holds the AXI4-Lite register file, the training sequencer and the
eye-scan engine. The lane partition `rx_lane` is hardened once and placed
four times inside the top `nene_rx`.

Each lane sorts its eye-scan counts into 16 pattern classes. An eight-class
derivative, `nene_rx_c8` with four `rx_lane_c8`, is built from the same RTL
(design plan, Class count). Both products share the flow, the project's
checks, sign-off and the hand-off, and `make signoff`, `make handoff` and
`make ci` cover both. The derivative's first layouts and their sign-off
figures are recorded in `runs/c8-1.rst`.

![routed top, release 2.2](runs/release-2.2/nene_rx_routed.png)

The top of release 2.2 with the timing-unlock change, whose new wires and
used spares around the register file are drawn in
`runs/release-2.2/nene_rx_eco_wires.png`.

## Release 2.2, timing-unlock interrupt in metal

Release 2.2 is commit 24b0b31. It adds `IRQ_STATUS[4]` (`timing_unlock`),
set when a lane in `READY` sees its timing loop lose lock, its enable
`IRQ_ENABLE[4]`, and `ID` 0x4E52_5802 (interface document, Timing unlock).
The change is made as a post-mask change would be: on release 2.1's routed
top, with every cell taken from the top's spare clusters, so that only
wires and vias change, and the partition is untouched (design plan,
Timing-unlock change). `make signoff` from a fresh clone of
it, with an empty `build/` and an empty HOME, exited 0 with SIGNOFF PASS at
`rx_lane` and SIGNOFF OPEN at `nene_rx` and at the ECO configuration
`nene_rx-eco`, both open only on release 1.2's goal on the top's cell
area. Every project check passed on release 2.1's top and on the ECO top,
but release 1.2's repair-cell count (both tops) and the spare reach of the
ECO top, which stand in `signoff/pending` with their cause, so release 2.2
is not signed off at those targets (run release-2.2,
`runs/release-2.2.rst`). The release's own goals are met. The tools are
listed in `tools/README.rst`. The commits after it add comments to the
bench patch, the release records, the README and the layout pictures.

What release 2.2 does (`runs/eco-2.2.rst`, `runs/release-2.2.rst`):

- The RTL, model and bench changes are patches in `eco/` (`rtl.patch`,
  `tb.patch`) that `make` applies to a copy of release 2.1's sources under
  `build/eco/src`, so release 2.1's RTL, bench and scripts stay as they
  are. The patched RTL arms each lane in the sequencer while it is `READY`
  with its lock set, and the event goes through the same holder as the
  other events.
- `eco/timing_unlock.tcl` lists the gates of the change, each on a named
  cluster, and the ECO stage `flow/nene_rx/eco_spares.tcl` applies it to
  release 2.1's routed database: 34 spares in eight clusters around the
  register file (7 flops, 8 muxes, 5 NAND2, 3 NOR2, 3 inverters, 1 XOR2,
  4 buffers, 3 tie cells), new flops clocked from the nearest leaf of their
  tree, 79 nets touched and routed on met1 to met4 by incremental global
  and detailed routing. It stops if a cell is added, removed or moved, if
  the clock trunk or H changes, or if a touched net's slew passes 0.68 ns.
- Its sign-off configuration `signoff/nene_rx_eco.toml` holds release
  2.1's base layers, pins, pin order and outline (`[frozen]`), and the
  goals of no cell added, at most 316 nets rerouted (192 were), the 90 MHz
  period, the grade's cell area and the top's own power of 13.5 mW
  (13.431 mW, of which the seven new flops add 0.062 mW).
- Every project check runs on the ECO layout as well (`make signoff-eco`).
  The spare check takes the used spares, and the clock check counts the
  used spare flops as sinks.
- `make handoff` packages release 2.2: the ECO top's views beside release
  2.1's partition, the spare lists with each spare free or used, and
  `nene_rx.layers.txt`, the GDS layers whose geometry differs from release
  2.1's top: mcon and met1 to met5 with their vias. li1 shapes differ only
  as via landing pads inside pins.
- The design review of the change (R22-1 to R22-9) is in
  `doc/design_review.rst`.

Release 2.1 stays buildable: `git checkout f9627ac` and `make signoff`
rebuild it alone, and `make signoff` at this release rebuilds release
2.1's layouts first, since the change starts from them.

## Release 2.1, spare cells

Release 2.1 is commit f9627ac. It is release 2.0 at the 90 MHz grade,
with the same RTL, bench, outline and pin plan, plus clusters of spare cells
in the base layers of both levels, so that a later logic change can be made
in metal alone (design plan, Spare cells). `make signoff` from a fresh clone
of it, with an empty `build/` and an empty HOME, gave SIGNOFF PASS at
`rx_lane` and SIGNOFF OPEN at `nene_rx`, whose only open item is release
1.2's goal on the top's cell area, and every project check passed but the
top's repair-cell count (run release-2.1, `runs/release-2.1.rst`). Both
misses stand in `signoff/pending` with their cause, so release 2.1 is not
signed off at those two targets. The release's own goals are met. The tools
are listed in `tools/README.rst`. The commits after it add the release
records, the README, the layout picture and a note in `tools/README.rst`.

What release 2.1 adds (`runs/spares-2.1.rst`):

- A cluster holds one each of `sdfrtp_2`, `mux2_2`, `nand2_2`, `nor2_2`,
  `inv_2`, `xor2_2`, `buf_4`, `diode_2` and `conb_1` (90.09 um2), every
  input tied low by its own tie cell. The partition holds 25 clusters
  (2,252 um2, 1.84% of release 2.0's cells), which every instance repeats,
  and the top 39 (3,513 um2, 2.43%).
- Clusters are placed after global placement for the registers: every
  register lies within the plan's reach D of a full cluster, 150 um in the
  partition and 250 um in the top, derived from the slew limit and from the
  setup slack of release 2.0's registers. The worst register lies 124.8 um
  and 230.3 um away.
- Spare flops are off the clock tree and the scan chains. The gates and
  tie nets are dont_touch from placement, the flops once the tree stands.
- `make check-spares` (in `make signoff`, and at placement in CI) holds the
  mix, the ties, the 1.5% to 3% band, the cell area with and without the
  spares, the reach, the spare list from placement to GDS, and li1 free of
  wires. `make handoff` adds each level's list of spares.
- The top's met5 tracks are laid in step with its straps, which keeps the
  clock H on its met5 band: on the first layout with spares the router had
  taken it onto met4 and spread the partition pins to 0.087 ns.
- The design review of the spare plan (SP1 to SP9) is in
  `doc/design_review.rst`.

Release 2.0, the grade without spares, is commit 0ad94d9, and `make
signoff` from a clone of that commit rebuilds it (`runs/release-2.0.rst`,
`runs/grade-2.0.rst`). Release 1.2, the 75 MHz
grade, is commit 75c9dcc. Release 1.1.1 is rebuilt the same way from commit
5e39bd0 (release 1.0's levels with the ECO on them), and release 1.0 from
commit 92e3e52.

## Targets and results

All figures come from run release-2.2. Release 2.2 keeps release 2.1's
partition and changes the top in metal, so the partition's figures and the
top's release 2.1 figures stand beside the ECO top's (2.1 / 2.2).

| target | specification | measured (2.1 / 2.2) |
|---|---|---|
| core clock period (goal of the grade) | at most 11.111 ns | 11.111 ns at both levels and on the ECO top |
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | `rx_lane` +1.486 ns, top +1.482 / +1.200 ns, flat with all four instances +1.176 / +1.174 ns |
| hold at ff, and at ss | slack >= 0 | `rx_lane` +0.080 ns, top +0.100 / +0.084 ns, flat +0.097 / +0.084 ns at ff and +0.267 / +0.257 ns at ss |
| partition port budgets, held set v3 | outside delay taken by the top within the set | `fe_` inputs 5.831 / 5.832 of 6.0 ns, `fe_` outputs 5.701 / 5.701 of 6.0 ns, north 1.181 / 1.181 and 0.798 / 0.796 of 2.778 ns, scan 5.716 / 5.716 and 5.147 / 5.161 of 7.5 ns in `func` |
| metal-only change (release 2.2) | no cell added, removed, resized or moved; base layers, pins and outline of release 2.1 | 0, 0, 0, 0; `[frozen]` passes; GDS layers that differ: mcon and met1 to met5 with their vias |
| nets rerouted (goal of release 2.2) | at most 316, four times the touched nets | 192 |
| spare cells (release 2.1) | 1.5% to 3% of release 2.0's cells at each level | `rx_lane` 25 clusters, 2,252 um2 (1.84%); top 39 clusters, 3,513 um2 (2.43%), 34 spares used in release 2.2 |
| spare reach (plan) | every register within 150 um (partition) and 250 um (top) of a full cluster | partition 124.8 um; top 230.3 / 676.3 um, open at 2.2 (95th percentile 169.3 / 604.5 um) |
| top cell area (goal of the release) | at most 150,900 um2, and 146,600 um2 without spares | 145,946 / 145,946 um2, 142,433 um2 without spares |
| partition cell area (goal of the release) | at most 136,300 um2, and 132,700 um2 without spares | 127,206 um2, 124,954 um2 without spares |
| top cell area (release 1.2 goal) | at most 130,000 um2 | 145,946 / 145,946 um2, open |
| top repair cells (release 1.2) | at most 4,172, spares apart | 7,204 / 7,204, open |
| top's own power at the workload (goal) | at most 13.5 mW | 13.369 / 13.431 mW |
| partition utilization | 50% (45% to 52%) | 50.1%, spares counted |
| channels between partitions | at most 30 um | 29.44 um |
| die area (outline at RTL freeze) | at most 850,000 um2 and 7,050,000 um2 | 847,413 um2 and 7,014,407 um2 |
| partition signals met1 to met4, top to met5 | routing layers | sign-off routing passes at every level; no wire on li1; the change's nets on met1 to met4 |
| insertion delay | 3.5 ns in a partition, 6.0 ns to any sink | 2.338 / 2.338 ns in a partition, 4.344 / 4.344 ns to the latest sink |
| clock skew | 0.8 ns over the flat design | 0.425 / 0.422 ns |
| partition clock pins (plan) | matched within 0.1 ns, at most 2.3 ns | 0.005 / 0.005 ns apart; latest 1.812 / 1.813 ns at ss |
| standby standard-cell power | at most 15% of full load | 6.1% (4.59 of 74.90 mW) / 6.2% (4.62 of 74.94 mW) |
| static IR drop | 1.0% partition, 2.0% top, per rail | `rx_lane` 0.038% on the worst rail; top 0.377% / 0.378% on the worst rail, fed at the die edge |
| loop latency | at most 6 cycles | 6 (bench figure `loop_latency_cycles`) |
| line output | 120 cycles a line at 128 bits | 120 (bench figure `line_cycles`) |
| eye-scan phase error (goal) | at most 2 codes at +-0.05 codes a cycle, dwell 1,024 | 1.60 codes (bench figure `scan_phase_error_codes`, seed 1) |
| coverage | 90% lines and branches | 99.4% and 98.7% at the top and on the ECO RTL, 99.6% and 99.5% in the partition |
| mutants | 85% of all, 70% of control | 30 of 30 and 20 of 20 in the partition; at the top and the ECO 29 of 30 and 20 of 20; five mutants of the new logic made by hand, all caught (`runs/eco-2.2.rst`) |
| scan | 4 chains a partition, 4 at the top | 20 chains shift intact through the netlists, spares on none; the 7 used spare flops are on no chain |
| reset | no control output unknown after reset; ports as specified in each reset cycle | 0 unknown at RTL, synthesis and layout, the new flops included; partition ports hold in 516 reset cycles |
| DRC, LVS, antenna | clean | 0 violations at every level and on the ECO top |

Figures that rest on the SRAMs' typical-only views (macro paths, SRAM
power, and so the IR drop) are estimates. Metal density is not checked:
the block carries no metal fill, which is added and checked on the chip.
The insides of the SRAMs are black boxes to DRC and LVS. The top's wire
length is 1.815 m in release 2.1 and 1.826 m in release 2.2, the
partition's 0.522 m.

## Open items

- The top's cell area (145,946 um2 with 3,513 um2 of spares, against
  release 1.2's 130,000) and its repair cells (7,204 against 4,172) miss
  release 1.2's targets, while the release's own area goals are met. About
  4,300 repeaters sit on wires that the floorplan fixes, and the grade adds
  hold cells that sign-off's extraction of the top's clock tree asks for.
  Keeping no placement repair, larger buffers, a denser placement, spent
  slack (`runs/top-1.2.rst`), a slew margin set from measurement and long
  nets on met3 to met5 (`runs/grade-2.0.rst`) were tried.
- The top's own power is 13.431 mW in release 2.2 (13.369 mW in release
  2.1) against its goal of 13.5 mW. The tree builder made 260 buffers on
  release 2.1's placement against release 2.0's 233, and the change's seven
  flops add 0.062 mW.
- The spare check on release 2.2's top fails its reach: the change used
  spares of eight clusters around the register file, which no longer count
  as full, so the worst register lies 676.3 um from a full cluster against
  the reach of 250 um (`check-spares-eco` in `signoff/pending`). The
  nearest full cluster left there is 535 um away.
- The review of the change left three cases unrun. The training run now
  takes two of them. A lock that falls at the end of the first window after
  `es_done` (255 or 251 cycles later, with and without an interpolator
  override over the scan's end) sets the bit. In a scan's 80-cycle window a
  fall at the engine's take and one at the edge before the first freeze set
  it, and a window that ends at the freeze edge restarts there and sets
  nothing. Scan capture at the `clk` rate through the longer read path of
  bit 4 is still unchecked. The review ran after the patch had first been
  applied to a trial layout, not before.
- Signoff's mutant draw puts no mutant into the timing-unlock logic. The
  five mutants of it that were made by hand (`runs/eco-2.2.rst`) are now
  faults of the top's sign-off configuration (`tests/faults/`), each caught
  by the bench run that caught it then.
- Scan capture at the `clk` rate met 11.111 ns with 0.22 ns to spare on
  release 2.0's layout in one measurement that no check repeats, and it was
  not measured again on release 2.1 or 2.2; the plan states the margin for
  capture at 13.333 ns or slower. The seven spare flops that release 2.2
  uses are on no chain, so scan can neither load nor observe them.
- The router's own extraction puts the top's clock tree 0.11 ns earlier at
  ff than sign-off's, so the routed step of the top extracts with the open
  extractor; the partition's flow keeps the router's.
- The reset-value bench counts in the mutant check of ordinary sign-off
  runs but not at a release, where the top's draw falls to 28 of 30.
- The top's mutant draw leaves one survivor, `sts_tap` of the partition
  without its reset, argued unobservable at the top's ports in the design
  review and caught by the project's reset-port check.
- The worst scan phase error over six seeds was 1.85 codes on release
  1.1.1's engine, which this release keeps; sign-off runs seed 1 (1.60).
- The bench gaps of release 1.1.1 stand: no length check on the scans
  started at once, the re-track check read from the top's pins and the lane
  model, standby cleared during a scan not run, and review findings F2,
  F5, G1, G2 and G4 of release 1.1 stated with no case. Review G3 and G4 of
  the grade are stated limits, and extending `make check-grade` to the
  documents' times was not done.

## Hand-off views

`make handoff`, after `make signoff`, writes release 2.2 into
`build/handoff/rx_lane/` and `build/handoff/nene_rx/`: release 2.1's
partition and the top of the metal-only change, each with the merged GDS,
the abstract LEF, Liberty at ss, tt and ff, the netlists with and without
supply pins, SPEF at each extraction corner, stand-alone SDC for each mode
and corner, the list of spare cells (instance, cell, location, free or
used), and a manifest with the commit, the run and a checksum for each
file. The top also gets `nene_rx.layers.txt`, the GDS layers whose geometry
differs from release 2.1's top. It fails when a view is missing or empty,
when the run gave neither SIGNOFF PASS nor SIGNOFF OPEN with every failure
pending, or when a layer outside metal and via differs; the manifest gives
the verdict. The integration notes (`doc/integration.rst`) say what the
chip must provide.

The derivative's levels are packaged in the same form into
`build/handoff/rx_lane_c8/` and `build/handoff/nene_rx_c8/`, each top after
its own partition, from the runs in `build/signoff-rx_lane_c8/` and
`build/signoff-nene_rx_c8/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the design plan, the interface document, integration notes and the design review |
| `rtl/` | SystemVerilog: `lane/` for the partition, `top/` for the top, `lib/` for the wrappers of kit cells and macros |
| `tb/` | the top-level testbench and the reference model |
| `tests/` | inputs of the project's own checks, the cases broken on purpose that each must fail on, and the top's reset-value bench |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | the layout flow: the stage scripts of each kind of level (`partition/`, `top/`), a setup file for each level and the make rules |
| `eco/` | release 2.2: the RTL and bench patches of the timing-unlock change, its gate list on spares, and its make include |
| `scripts/` | the project's own checks, pictures and the hand-off packaging |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `tools/` | everything that names the EDA tools: make include, synthesis script, versions |
| `runs/` | the run table and a record of each run that decided something |

## Use

The tools are listed in `tools/README.rst`. The sign-off command `signoff` is
required as well, and only its SIGNOFF PASS counts as signed off.

| command | result |
|---|---|
| `make ci` | the test command (run by `.ci/run`): lock, design, bench, mutant and coverage checks of all four levels (beside the other steps), synthesis, both partitions to GDS with their views, placement of `rx_lane` and `rx_lane_c8` through scan, equivalence of the `rx_lane` netlist with the RTL, early sign-off of all four levels, the grade check of both products, and the floorplan and spare checks of all four levels at placement with their broken cases |
| `make synth` | the synthesis netlists of all four levels under `build/` (`synth-rx_lane_c8` and `synth-nene_rx_c8` for the derivative alone) |
| `make place-rx_lane place-nene_rx` | placed databases |
| `make gds-rx_lane_c8 gds-nene_rx_c8` | the eight-class derivative's layouts |
| `make signoff` | for each product in turn (`make signoff-product`, then `make signoff-product PRODUCT=c8`): every level to GDS, then `signoff run` at each level and the project's checks: flat timing in `func` and `shift`, port budgets, clock insertion, skew and pin match, utilization and channels, the top's repair cells, the spare cells, standby power, the four-state reset, the partition ports in every reset cycle and the scan shift through all 20 chains; a check whose key `signoff/pending` lists is reported as open |
| `make eco-layout` | release 2.2's ECO top from release 2.1's routed top, with its GDS and pictures |
| `make handoff` | the hand-off views of all four levels from the last `make signoff` |

The release run used `make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8`;
synthesis and layout repeat exactly at a fixed thread count. Release 1.2
was run at 4 threads.

`build/` may be a link to a folder outside the checkout.

## Products

`PRODUCT` selects the levels that the layout targets named by product, the
project's checks and `make signoff-product` take. It is empty for the
16-class product and `c8` for the derivative.

| `PRODUCT` | partition | top | check reports | simulation checks |
|---|---|---|---|---|
| (empty) | `rx_lane` | `nene_rx` | `build/checks/` | `build/simchecks/` |
| `c8` | `rx_lane_c8` | `nene_rx_c8` | `build/checks-c8/` | `build/simchecks-c8/` |

Each project check also has a target of the derivative's own, its name
followed by `-c8` (`make flat-timing-c8` is `make flat-timing PRODUCT=c8`).
That name is the check's key in `signoff/pending` for the derivative, and
the plain name for the 16-class product. The checks take each level's
macros from its setup file, the partition's budget set from its own
constraints (`SDC_LEVEL`), and the RTL, bench files and bench defines from
the product's design description. The four-state check expects the ID of
each product (0x4E52_5802 and 0x4E52_3802). `CHECK_STAGE=3_clock`, say,
runs the timing, clock and utilization checks on a saved layout stage before
sign-off has run.
