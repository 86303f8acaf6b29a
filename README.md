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

![routed top, release 2.0](runs/release-2.0/nene_rx_routed.png)

## Release 2.0, the 90 MHz grade

Release 2.0 is commit 0ad94d9. It builds release 1.2's RTL, unchanged, at a
core clock of 11.111 ns (AXI at 22.222 ns, scan shift at 40 ns) in the same
outline and pin plan, under the held bench, so every port behaves as in
release 1.2, cycle for cycle. `make signoff` from a fresh clone of it, with
an empty `build/` and an empty HOME, gave SIGNOFF PASS at `rx_lane` and
SIGNOFF OPEN at `nene_rx`, whose only open item is release 1.2's goal on
the top's cell area, and every project check passed but the top's
repair-cell count (run release-2.0, `runs/release-2.0.rst`). Both misses
stand in `signoff/pending` with their cause, so release 2.0 is not signed
off at those two targets. The grade's own goals, 146,600 um2 of cells at
the top, 132,700 um2 in the partition and 13.5 mW of the top's own power,
are met. The tools are listed in `tools/README.rst`. The commits after it
add the release records, the README and the layout picture.

What the grade changed (`runs/grade-2.0.rst`, `runs/budgets-2.0.rst`):

- The period lives in `constraints/grade.tcl`. Both `func` constraint sets,
  the power runs and the four-state check read it there, and
  `make check-grade` holds the design descriptions and the period goals to
  it.
- The partition has budget set v3, written once from release 1.2's flat
  timing and held: 2.778 ns on the north ports, 7.5 ns on the scan ports in
  `func`, 6.0 ns on `fe_`.
- The top's scan retiming flops stand beside the west-edge scan ports, so
  the ports keep the specification's 6.667 ns outside.
- The layout of the top: the routed hold pad and last slew repair read the
  open extractor's parasitics, each tie cell serves one load, placement
  estimates wires with the slow extraction rules, the routed slew margin is
  20% (measured against extraction), the forwarded clock line gets a
  repeater every 700 um at least, the AXI inputs' `shift` hold joins the
  hold repairs, and the master reset synchronizer stands in the middle of
  the top. The partition's repairs now buffer `test_mode`.
- The design review of the grade (G1 to G4) is in `doc/design_review.rst`.

Release 1.2, the 75 MHz grade, is commit 75c9dcc, and `make signoff` from a
clone of that commit rebuilds it at 13.333 ns. Release 1.1.1 is rebuilt the
same way from commit 5e39bd0 (release 1.0's levels with the ECO on them),
and release 1.0 from commit 92e3e52.

## Targets and results

All figures come from run release-2.0 at 90 MHz; release 1.2 at 75 MHz (run
release-1.2) stands beside them.

| target | specification | measured (1.2 at 75 MHz / 2.0 at 90 MHz) |
|---|---|---|
| core clock period (goal of the grade) | at most 11.111 ns | 13.333 / 11.111 ns at both levels |
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | `rx_lane` +1.443 / +1.138 ns, top +1.660 / +1.034 ns, flat with all four instances +1.234 / +0.475 ns |
| hold at ff, and at ss | slack >= 0 | `rx_lane` +0.091 / +0.066 ns, top +0.007 / +0.058 ns, flat +0.019 / +0.006 ns at ff and +0.310 / +0.141 ns at ss |
| partition port budgets, held set (v2 / v3) | outside delay taken by the top within the set | `fe_` inputs 5.906 / 5.791 of 6.0 ns, `fe_` outputs 5.737 / 5.658 of 6.0 ns, north 1.207 / 1.257 and 1.004 / 0.738 of 3.333 / 2.778 ns, scan 1.175 / 6.784 and 0.451 / 5.295 ns (of 16.0 / 7.5 ns in `func`) |
| top cell area (release 1.2 goal) | at most 130,000 um2 | 139,625 / 144,825 um2, open |
| top cell area (goal of the grade) | at most 146,600 um2 | 144,825 um2 |
| partition cell area (goal of the grade) | at most 132,700 um2 | 120,653 / 122,640 um2 |
| top repair cells (release 1.2) | at most 4,172 | 6,638 / 7,361, open |
| top's own power at the workload (goal) | at most 11.94 mW at 75 MHz, 13.5 mW at 90 MHz | 10.75 / 12.76 mW |
| partition utilization | 50% | 49.3% / 49.5% |
| channels between partitions | at most 30 um | 29.44 um |
| die area (outline at RTL freeze) | at most 850,000 um2 and 7,050,000 um2 | 847,413 um2 and 7,014,407 um2 |
| partition signals met1 to met4, top to met5 | routing layers | sign-off routing passes at every level |
| insertion delay | 3.5 ns in a partition, 6.0 ns to any sink | 2.290 / 2.442 ns in a partition, 4.208 / 4.516 ns to the latest sink |
| clock skew | 0.8 ns over the flat design | 0.447 / 0.519 ns |
| partition clock pins (plan) | matched within 0.1 ns, at most 2.3 ns | 0.042 / 0.028 ns apart; latest 1.759 / 1.734 ns at ss |
| standby standard-cell power | at most 15% of full load | 5.9% (3.57 of 60.89 mW) / 5.9% (4.34 of 74.02 mW) |
| static IR drop | 1.0% partition, 2.0% top, per rail | `rx_lane` 0.034% / 0.038% on the worst rail; top 0.333% / 0.373% on the worst rail, fed at the die edge |
| loop latency | at most 6 cycles | 6 (bench figure `loop_latency_cycles`) |
| line output | 120 cycles a line at 128 bits | 120 (bench figure `line_cycles`) |
| eye-scan phase error (goal) | at most 2 codes at +-0.05 codes a cycle, dwell 1,024 | 1.60 codes (bench figure `scan_phase_error_codes`, seed 1) |
| coverage | 90% lines and branches | 99.4% and 98.7% at the top, 99.6% and 99.5% in the partition |
| mutants | 85% of all, 70% of control | 30 of 30 and 20 of 20 in the partition; at the top 29 of 30 and 20 of 20 |
| scan | 4 chains a partition, 4 at the top | 20 chains shift intact through the netlists |
| reset | no control output unknown after reset; ports as specified in each reset cycle | 0 unknown at RTL, synthesis and layout; partition ports hold in 516 reset cycles |
| DRC, LVS, antenna | clean | 0 violations at every level |

Figures that rest on the SRAMs' typical-only views (macro paths, SRAM
power, and so the IR drop) are estimates. Metal density is not checked:
the block carries no metal fill, which is added and checked on the chip.
The insides of the SRAMs are black boxes to DRC and LVS. The top's wire
length is 1.847 m (1.835 m at 75 MHz).

## Open items

- The top's cell area (144,825 um2 against release 1.2's 130,000) and its
  repair cells (7,361 against 4,172) miss release 1.2's targets, while the
  grade's own area goal of 146,600 um2 is met. About 4,300 repeaters sit on
  wires that the floorplan fixes, and the grade adds hold cells (630,
  from 163) that sign-off's extraction of the top's clock tree asks for.
  Keeping no placement repair, larger buffers, a denser placement, spent
  slack (`runs/top-1.2.rst`), a slew margin set from measurement and long
  nets on met3 to met5 (`runs/grade-2.0.rst`) were tried.
- Scan capture at the `clk` rate met 11.111 ns with 0.22 ns to spare on the
  release layout in one measurement that no check repeats; the plan states
  the margin for capture at 13.333 ns or slower (2.44 ns).
- Flat hold at ff is +0.006 ns, on a scan port into the retiming flop
  beside it, and the flat setup slack is +0.475 ns on an `ol_` output timed
  from the mean of every register.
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

`make handoff`, after `make signoff`, writes release 2.0 into
`build/handoff/rx_lane/` and `build/handoff/nene_rx/`: the merged GDS, the
abstract LEF, Liberty at ss, tt and ff, the
netlists with and without supply pins, SPEF at each extraction corner,
stand-alone SDC for each mode and corner, and a manifest with the commit,
the run and a checksum for each file. It fails when a view is missing or
empty, or when the run gave neither SIGNOFF PASS nor SIGNOFF OPEN with
every failure pending; the manifest gives the verdict. The integration notes
(`doc/integration.rst`) say what the chip must provide.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the design plan, the interface document, integration notes and the design review |
| `rtl/` | SystemVerilog: `lane/` for the partition, `top/` for the top, `lib/` for the wrappers of kit cells and macros |
| `tb/` | the top-level testbench and the reference model |
| `tests/` | inputs of the project's own checks, the cases broken on purpose that each must fail on, and the top's reset-value bench |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | the layout flow: setup, floorplan, power, placement, clock and ECO scripts for each level |
| `scripts/` | the project's own checks, pictures and the hand-off packaging |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `tools/` | everything that names the EDA tools: make include, synthesis script, versions |
| `runs/` | the run table and a record of each run that decided something |

## Use

The tools are listed in `tools/README.rst`. The sign-off command `signoff` is
required as well, and only its SIGNOFF PASS counts as signed off.

| command | result |
|---|---|
| `make ci` | the test command (run by `.ci/run`): lock, design, bench, mutant and coverage checks of both levels (the top's beside the other steps), synthesis, the partition to GDS with its views, placement of `rx_lane` through scan, equivalence of that netlist with the RTL, early sign-off of both levels, and the floorplan checks of both levels with their broken cases |
| `make synth` | both synthesis netlists under `build/` |
| `make place-rx_lane place-nene_rx` | placed databases |
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's checks: flat timing in `func` and `shift`, port budgets, clock insertion, skew and pin match, utilization and channels, the top's repair cells, standby power, the four-state reset, the partition ports in every reset cycle and the scan shift through all 20 chains; a check whose target `signoff/pending` lists is reported as open |
| `make handoff` | the hand-off views of release 2.0 from the last `make signoff` |

The release run used `make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_JOBS=8`;
synthesis and layout repeat exactly at a fixed thread count. Release 1.2
was run at 4 threads.

`build/` may be a link to a folder outside the checkout.
