# Nene-RX

Nene-RX is the four-lane adaptive-equalizer receiver core of an 8K TV source
driver, built in sky130hd at 75 MHz. Each lane adapts a CTLE, a five-tap DFE
and the error-slicer reference by sign-sign LMS, recovers the sampling phase
with a baud-rate Mueller-Muller loop, and aligns, decodes and descrambles its
8b/10b link. The top deskews the four lanes, double-buffers each display line
in four SRAM macros and sends it to the output latches at 128 bits a cycle,
and holds the AXI4-Lite register file, the training sequencer and the
eye-scan engine. The lane partition `rx_lane` is hardened once and placed
four times inside the top `nene_rx`.

![routed top, release 1.0](runs/release-1.0/nene_rx_routed.png)

Release 1.0 is commit 92e3e52. `make signoff` from a fresh clone
of it, with an empty `build/`, gave SIGNOFF PASS at `rx_lane` and at
`nene_rx` and passed every project check (run release-1.0, recorded in
`runs/release-1.0.rst`). The commits after it add the release documents
and two report lines to flat timing (the top's own paths and the worst
paths); no design, constraint, layout script or check verdict changed.

## Targets and results

All figures come from run release-1.0 unless the row names another.

| target | specification | measured |
|---|---|---|
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +1.443 ns (`rx_lane`), +1.530 ns (`nene_rx`), +1.233 ns flat with all four instances |
| hold at ff, and at ss | slack >= 0 | +0.091 ns (`rx_lane`), +0.093 ns (`nene_rx`), flat +0.093 ns at ff and +0.387 ns at ss |
| partition port budgets, set v2 held | outside delay taken by the top within the set | `fe_` inputs 5.886 of 6.0 ns, `fe_` outputs 5.769 of 6.0 ns, north 1.229 and 1.393 of 3.333 ns, scan 0.989 and 1.730 of 16.0 ns in `shift` |
| partition utilization | 50% | 49.3% |
| channels between partitions | at most 30 um | 29.44 um |
| die area (outline at RTL freeze) | at most 850,000 um2 and 7,050,000 um2 | 847,413 um2 and 7,014,407 um2 |
| partition signals met1 to met4, top to met5 | routing layers | sign-off routing passes at both levels |
| insertion delay | 3.5 ns in a partition, 6.0 ns to any sink | 2.309 ns, 4.230 ns |
| clock skew | 0.8 ns over the flat design | 0.377 ns |
| partition clock pins (plan) | matched within 0.1 ns, at most 2.3 ns | 0.067 ns apart, latest 2.10 ns at ss |
| standby standard-cell power | at most 15% of full load | 12.8% (8.42 of 65.98 mW) |
| static IR drop | 1.0% partition, 2.0% top, per rail | `rx_lane` 0.024% VDD, 0.034% VSS; `nene_rx` 0.372% VDD, 0.345% VSS, fed at the die edge |
| loop latency | at most 6 cycles | 6 (bench figure `loop_latency_cycles`) |
| line output | 120 cycles a line at 128 bits | 120 (bench figure `line_cycles`) |
| coverage | 90% lines and branches | 99.4% and 98.7% at the top, 99.6% and 99.0% in the partition |
| mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20 at the top, 27 of 30 and 18 of 20 in the partition |
| scan | 4 chains a partition, 4 at the top | 20 chains shift intact through the netlists |
| reset | no control output unknown after reset; ports as specified in each reset cycle | 0 unknown at RTL, synthesis and layout; partition ports hold in 516 reset cycles |
| DRC, LVS, antenna | clean | 0 violations at both levels |

Figures that rest on the SRAMs' typical-only views (macro paths, SRAM
power, and so the IR drop) are estimates. Metal density is not checked:
the block carries no metal fill, which is added and checked on the chip.
The insides of the SRAMs are black boxes to DRC and LVS.

## Open items

- Release 1.1 is under way and not signed off. The eye-scan engine's
  re-tracking (design plan, Eye-scan re-tracking) was reviewed before its
  patch was written (`doc/design_review.rst`), and `eco/rtl.patch` holds
  it. `make eco-layout` applies it to a copy of the sources, synthesizes
  the patched top, patches release 1.0's routed netlist cone by cone and
  routes the new cells incrementally: the route is clean, setup is
  +3.59 ns and hold -0.12 ns in the stage's own extraction, so a hold
  repair round is still to come. The ECO's sign-off run and its records
  are not done yet.
- `eco/tb.patch` is the bench for release 1.1, with the long-dwell drift
  scans in the `lanes` run (figure `scan_phase_error_codes`). It was
  written from the plan before its review (100-cycle re-track, adaptation
  running in it), so on the reviewed `eco/rtl.patch` (80 cycles,
  adaptation held) the runs `registers`, `reset_master`, `eyescan` and
  `lanes` fail on the modelled sequence. Release 1.0's engine gives
  23.50 codes on this test, and the patched engine 3.00 codes, over the
  2-code goal; a scratch model of the patch as written measured 3.30
  codes, the worst in step 1, because an 80-cycle re-track leaves a
  segment starting 1 to 2.4 codes off. So the bound is not met yet, and
  the re-track needs a longer window or a shorter segment.
- The release 1.0 mutant survivors now have tests: the `line_faults` run
  sends an unused 6b code in symbol 3 and a K character in symbol 2, and a
  partition bench (`tb/rx_lane_tb.sv`, an extra bench of `rx_lane`) checks
  `es_busy` and `es_rd_data` cycle by cycle. Runs of `--only
  lock,design,bench,coverage,mutants` gave 30 of 30 and 20 of 20 in the
  partition and 29 of 30 and 19 of 20 at the top, where `sts_tap` and the
  readout address are argued unobservable. The extra bench does not count
  at a `--release` run, where the partition draw is 29 of 30 and 18 of 20.

- None of the sign-off or project checks fails. `signoff/pending` holds no
  row.
- The top's mutant draw leaves one survivor, `sts_tap` of the partition
  without its reset. It cannot be seen at any port of the top (argued cycle
  by cycle in the design review), and the project's reset-port check
  catches it at the partition's port.
- A long eye-scan dwell at a large frequency offset leaves the
  interpolator code up to 19 codes off at the end of a scan, because the
  frequency term held through a dwell carries 1 to 3% of loop noise (design
  plan, Accumulators; design review, RC1).
- The top adds about 6,900 repair cells to about 3,000 logic cells, mostly
  on long nets. A shared write bus and a read return per lane would remove
  most of them. No failing check asks for that RTL change
  (`runs/top-banks.rst`).

## Hand-off views

`make handoff`, after `make signoff`, writes `build/handoff/rx_lane/` and
`build/handoff/nene_rx/` from the routed databases and extractions of that
run: the merged GDS, the abstract LEF, Liberty at ss, tt and ff, the
netlists with and without supply pins, SPEF at each extraction corner,
stand-alone SDC for each mode and corner, and a manifest with the commit,
the run and a checksum for each file. It fails when a view is missing or
empty, or when the run gave no SIGNOFF PASS. The integration notes
(`doc/integration.rst`) say what the chip must provide.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the design plan, the interface document, integration notes and the design review |
| `rtl/` | SystemVerilog: `lane/` for the partition, `top/` for the top, `lib/` for the wrappers of kit cells and macros |
| `tb/` | the top-level testbench and the reference model |
| `tests/` | inputs of the project's own checks, and the cases broken on purpose that each must fail on |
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
| `make ci` | the test command (run by `.ci/run`): lock, design, bench, mutant and coverage checks of both levels, synthesis, the partition to GDS with its views, placement of `rx_lane` through scan, equivalence of that netlist with the RTL, early sign-off of both levels, and the floorplan checks of both levels with their broken cases |
| `make synth` | both synthesis netlists under `build/` |
| `make place-rx_lane place-nene_rx` | placed databases |
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's checks: flat timing in `func` and `shift`, port budgets, clock insertion, skew and pin match, utilization and channels, standby power, the four-state reset, the partition ports in every reset cycle and the scan shift through all 20 chains |
| `make handoff` | the hand-off views of the last `make signoff` |

The release run used `make signoff THREADS=4 PNR_THREADS=4 SIGNOFF_JOBS=8`;
synthesis and layout repeat exactly at a fixed thread count.

`build/` may be a link to a folder outside the checkout.
