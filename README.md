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
and scripts with the 256-word statistics macro in each lane, on a smaller
die (design plan, Class count and Eight-class derivative). Both products
share the flow, the project's checks, sign-off and the hand-off, and `make
signoff`, `make handoff` and `make ci` cover both.

![routed derivative top, run c8-1](runs/c8-1/nene_rx_c8_routed.png)

The derivative's top `nene_rx_c8` on its first layout (run c8-1): four
`rx_lane_c8` along the south edge and the four line-buffer macros above
them. The 16-class top of the same sources is `runs/base-3.0/nene_rx_routed.png`.

## Release 3.0, in progress

Release 3.0 builds both products from one RTL, with release 2.2's
timing-unlock interrupt in the RTL rather than in metal. It is not released
yet: no `make signoff` from a fresh clone has finished on these sources, so
neither product is signed off at this commit. What stands:

- Release 2.2's RTL and bench patches are in `rtl/` and `tb/`, so both
  products lay the interrupt out with their own cells and keep every spare
  free. The ECO stage, its configuration and `make signoff-eco` are retired.
  Release 2.2 is rebuilt with `git checkout 24b0b31` and `make signoff`.
- The 16-class partition's synthesized netlist equals release 2.2's but for
  the statistics macro's instance name (`u_stats/u_ram/g_macro.u_ram`), and
  its routed layout equals release 2.2's line for line with that name
  mapped back (`runs/fold-3.0.rst`).
- The 16-class top laid out again from the folded RTL with release 2.1's
  flow met its goals on sign-off's timing, clock and power checks, but its
  H came one delay cell late and its trees ran through the rows over the
  partitions (run base-3.0: skew 0.531 ns, the top's own power 13.296 mW,
  439 hold cells). Four fixes of the clock stage followed, and on the
  layout of run top-3.0 every layout group of sign-off passed with setup
  +1.036 ns, hold +0.101 ns, skew 0.426 ns, the top's own power 12.924 mW
  against 13.5, 143,957 um2 of cells and 86 hold cells (`runs/top-3.0.rst`).
  Two earlier layouts of the fold missed the power goal by up to 0.51 mW
  (`runs/fold-3.0.rst`).
- Release 2.2's five hand-made mutants of the timing-unlock logic are
  faults of `nene_rx`'s configuration (`tests/faults/`), and the bench
  takes two of the three cases that its review left unrun.
- The derivative: `N_CLASSES` = 8, the `CLASSES` register at 0x030 in both
  products, `ID` 0x4E52_3802 against 0x4E52_5802 (interface document). The
  bench runs every case at 16 classes in the 16-class configurations and at
  8 in the derivative's. Its plan was reviewed before its first floorplan
  (R30-1 to R30-7 in `doc/design_review.rst`), which moved the partition's
  outline onto the top's strap pitches.
- The derivative's first layouts passed sign-off's layout, timing and IR
  checks (run c8-1, `runs/c8-1.rst`): `rx_lane_c8` 1,104.92 x 544.00 um at
  50.6%, setup +0.846 ns, hold +0.082 ns; `nene_rx_c8` 4,511.68 x
  1,218.56 um, setup +1.610 ns, hold +0.101 ns, skew 0.386 ns. Its goals
  were set from these layouts at its RTL freeze.

## Earlier releases

| release | commit | records | what it is |
|---|---|---|---|
| 2.2 | 24b0b31 | `runs/eco-2.2.rst`, `runs/release-2.2.rst` | the timing-unlock interrupt made in metal on release 2.1's spares |
| 2.1 | f9627ac | `runs/spares-2.1.rst`, `runs/release-2.1.rst` | release 2.0 with spare cells in both levels |
| 2.0 | 0ad94d9 | `runs/grade-2.0.rst`, `runs/release-2.0.rst` | the 90 MHz grade |
| 1.2 | 75c9dcc | `runs/top-1.2.rst`, `runs/release-1.2.rst` | 75 MHz, with release 1.1's change in its RTL |
| 1.1.1 | 5e39bd0 | `runs/eco-1.1.1.rst`, `runs/release-1.1.1.rst` | release 1.0's levels with an ECO |
| 1.0 | 92e3e52 | `runs/release-1.0.rst` | the first release |

`git checkout COMMIT` and `make signoff` rebuild a release alone.

## Targets and results of release 2.2

The last release run is release-2.2, on commit 24b0b31. Its figures stand
below until release 3.0's run replaces them. Release 2.2 kept release 2.1's
partition and changed the top in metal, so the partition's figures and the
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

- Release 3.0's run: `make signoff` from a fresh clone has not finished on
  these sources, so no level is signed off at this commit. Nor are the
  side-by-side table of the two products, the release's records and
  `runs/signoff.csv` written for them.
- The project's checks ran on both products' layouts with parasitics
  estimated from global routes only (run checks-c8, `runs/checks-c8.rst`),
  so budget set c8-v1 has not yet been checked against extracted flat
  timing, and flat hold at ff read -0.077 ns (16-class) and -0.033 ns
  (derivative) on those estimates. The derivative's top with the 16-class
  top's clock fixes and route lead has not been signed off.
- CI now builds and mutates four testbench configurations and measured 24
  to 30 minutes on a shared machine, against its aim of 20.
- The 16-class top's cell area (145,946 um2 in release 2.2, against
  release 1.2's 130,000) and its repair cells (7,204 against 4,172) miss
  release 1.2's targets, while the release's own area goals are met. About
  4,300 repeaters sit on wires that the floorplan fixes, and the grade adds
  hold cells that sign-off's extraction of the top's clock tree asks for.
  Keeping no placement repair, larger buffers, a denser placement, spent
  slack (`runs/top-1.2.rst`), a slew margin set from measurement and long
  nets on met3 to met5 (`runs/grade-2.0.rst`) were tried.
- The 16-class top's own power moved with small changes of the netlist
  under release 2.1's flow: 14.011 mW on the fold's first layout, whose
  core tree the tree builder made two levels deeper, and 13.296 mW on run
  base-3.0. With the clock-stage fixes it is 12.924 mW (run top-3.0). The
  project's skew check reads 0.525 ns there against sign-off's 0.426 ns
  and release 2.1's 0.425 ns, and the route lead of -0.1 ns was measured
  on the 16-class top alone, though the derivative's top shares it
  (`runs/top-3.0.rst`).
- The review of release 2.2's change left three cases unrun. The training run now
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
  not measured again since; the plan states the margin for capture at
  13.333 ns or slower.
- The router's own extraction puts the top's clock tree 0.11 ns earlier at
  ff than sign-off's, so the routed step of the top extracts with the open
  extractor; the partition's flow keeps the router's.
- The reset-value bench counts in the mutant check of ordinary sign-off
  runs but not at a release, where the top's draw falls to 28 of 30.
- The top's mutant draw leaves one survivor, `sts_tap` of the partition
  without its reset, argued unobservable at the top's ports in the design
  review and caught by the project's reset-port check.
- The worst scan phase error over six seeds was 1.85 codes on release
  1.1.1's engine, which both products keep; sign-off runs seed 1 (1.60).
- The bench gaps of release 1.1.1 stand: no length check on the scans
  started at once, the re-track check read from the top's pins and the lane
  model, standby cleared during a scan not run, and review findings F2,
  F5, G1, G2 and G4 of release 1.1 stated with no case. Review G3 and G4 of
  the grade are stated limits, and extending `make check-grade` to the
  documents' times was not done.

## Hand-off views

`make handoff`, after `make signoff`, writes each level into
`build/handoff/LEVEL/`: the merged GDS, the abstract LEF, Liberty at ss, tt
and ff, the netlists with and without supply pins, SPEF at each extraction
corner, stand-alone SDC for each mode and corner, the list of spare cells
(instance, cell, location, free or used), and a manifest with the commit,
the run and a checksum for each file. It fails when a view is missing or
empty, or when the run gave neither SIGNOFF PASS nor SIGNOFF OPEN with
every failure pending; the manifest gives the verdict. The integration
notes (`doc/integration.rst`) say what the chip must provide.

The 16-class levels go into `build/handoff/rx_lane/` and
`build/handoff/nene_rx/`, the derivative's into
`build/handoff/rx_lane_c8/` and `build/handoff/nene_rx_c8/`, each top after
its own partition, from the runs in `build/signoff-LEVEL/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the design plan, the interface document, integration notes and the design review |
| `rtl/` | SystemVerilog: `lane/` for the partition, `top/` for the top, `lib/` for the wrappers of kit cells and macros |
| `tb/` | the top-level testbench and the reference model |
| `tests/` | inputs of the project's own checks, the cases broken on purpose that each must fail on, and the top's reset-value bench |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | the layout flow: the stage scripts of each kind of level (`partition/`, `top/`), a setup file for each level and the make rules |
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
