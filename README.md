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

![routed top, release 1.1.1](runs/release-1.1.1/nene_rx_routed.png)

Release 1.1.1 is commit 5e39bd0. It is release 1.0 (commit 92e3e52) with
one functional ECO of the top's eye-scan engine, made on release 1.0's
routed database: a long dwell at a frequency offset no longer walks the
interpolator code off the eye, because each step is counted in segments of
at most 512 words with an 80-cycle re-track ahead of each segment (design
plan, Eye-scan re-tracking). `make signoff` from a fresh clone of it, with
an empty `build/` and an empty HOME, rebuilt release 1.0's levels, applied
the ECO and gave SIGNOFF PASS at `rx_lane`, `nene_rx` and `nene_rx-eco`,
and every project check passed on release 1.0's layouts and on the ECO
layout (run release-1.1.1, `runs/release-1.1.1.rst`). `signoff/pending`
holds no row, so release 1.1.1 is signed off. The commits after it add
the release records and the integration notes' clock figures of the ECO
layout; no design, script or check changed.

What changed since release 1.1 (commit 9083ad7):

- The ECO stage keeps its routes off the tracks beside the clock H's
  branches (`flow/nene_rx/eco_keepout.tcl`), and its repair after routing
  mends slew with a 10% margin. The partition clock pins of the ECO layout
  are 0.090 ns apart at ss, against 0.107 ns in release 1.1 and the plan's
  0.1 ns (`runs/eco-1.1.1.rst`).
- `eco/rtl.patch`: the engine re-tracks for 80 cycles ahead of a scan's
  first segment too, so a scan may follow another at once (design review,
  F3). A scan takes 40,516 cycles at the reset dwell of 1,024 words, 19.8%
  more than release 1.0.
- `eco/tb.patch`: bench cases for standby during a scan (E4) and a scan
  started at once after another (F3), a check that every segment follows
  80 cycles of re-track, and the scan length at dwells 0 to 1,024. Both
  checks fail on release 1.1's engine.
- A third review round of the changed plan (G1 to G4), with its fixes in the
  plan and the interface document (`doc/design_review.rst`).

Release 1.1 and release 1.0 stay buildable from their own commits, and the
current `make` still rebuilds release 1.0's databases, since the ECO works
on copies.

## Targets and results

All figures come from run release-1.1.1. Where the top's figure differs
between release 1.0's layout and the ECO layout, both are given (1.0 /
1.1.1); the partition is the same in both.

| target | specification | measured |
|---|---|---|
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +1.443 ns (`rx_lane`), top +1.530 / +1.115 ns, flat with all four instances +1.233 / +1.116 ns |
| hold at ff, and at ss | slack >= 0 | +0.091 ns (`rx_lane`), top +0.093 / +0.091 ns, flat +0.093 / +0.091 ns at ff and +0.387 ns at ss |
| partition port budgets, set v2 held | outside delay taken by the top within the set | `fe_` inputs 5.886 / 5.905 of 6.0 ns, `fe_` outputs 5.769 / 5.751 of 6.0 ns, north 1.229 / 1.235 and 1.393 / 1.393 of 3.333 ns, scan 0.989 / 1.000 and 1.730 / 1.731 of 16.0 ns in `shift` |
| partition utilization | 50% | 49.3% |
| channels between partitions | at most 30 um | 29.44 um |
| die area (outline at RTL freeze) | at most 850,000 um2 and 7,050,000 um2 | 847,413 um2 and 7,014,407 um2 |
| partition signals met1 to met4, top to met5 | routing layers | sign-off routing passes at every level |
| insertion delay | 3.5 ns in a partition, 6.0 ns to any sink | 2.309 / 2.311 ns in a partition, 4.230 / 4.391 ns to the latest sink |
| clock skew | 0.8 ns over the flat design | 0.377 / 0.515 ns |
| partition clock pins (plan) | matched within 0.1 ns, at most 2.3 ns | 0.067 / 0.090 ns apart; latest 1.921 / 1.945 ns at ss |
| standby standard-cell power | at most 15% of full load | 12.8% (8.42 of 65.98 mW) / 12.8% (8.42 of 65.99 mW) |
| static IR drop | 1.0% partition, 2.0% top, per rail | `rx_lane` 0.024% VDD, 0.034% VSS; top 0.372% / 0.373% on the worst rail, fed at the die edge |
| loop latency | at most 6 cycles | 6 (bench figure `loop_latency_cycles`) |
| line output | 120 cycles a line at 128 bits | 120 (bench figure `line_cycles`) |
| eye-scan phase error (ECO goal) | at most 2 codes at +-0.05 codes a cycle, dwell 1,024 | 27.25 codes on release 1.0's engine, 1.60 on the ECO's (bench figure `scan_phase_error_codes`, seed 1), at most 1.85 over seeds 1 to 6 |
| eye-scan length (ECO) | at most 25% longer than release 1.0 at dwell 1,024 | 40,516 cycles against 33,824, 19.8% longer |
| ECO cells added (goal) | at most 700 | 668, with 121 removed, none moved or resized |
| coverage | 90% lines and branches | 99.4% and 98.7% at the top (ECO 99.4% and 98.9%), 99.6% and 99.0% in the partition |
| mutants | 85% of all, 70% of control | 30 of 30 and 20 of 20 in the partition; at the top 29 of 30 and 19 of 20 (ECO 29 of 30 and 20 of 20) |
| scan | 4 chains a partition, 4 at the top | 20 chains shift intact through the netlists, on both top layouts |
| reset | no control output unknown after reset; ports as specified in each reset cycle | 0 unknown at RTL, synthesis and layout, on both top layouts; partition ports hold in 516 reset cycles |
| DRC, LVS, antenna | clean | 0 violations at every level |

Figures that rest on the SRAMs' typical-only views (macro paths, SRAM
power, and so the IR drop) are estimates. Metal density is not checked:
the block carries no metal fill, which is added and checked on the chip.
The insides of the SRAMs are black boxes to DRC and LVS.

## Open items

- The worst scan phase error over six seeds is 1.85 codes (seed 4, outside
  sign-off), close to the 2-code bound. Sign-off runs seed 1 (1.60).
- The bench's scan started at once after another did not miss on release
  1.1's engine (at most 1.35 codes over six seeds), so it did not reproduce
  the 2.3 codes of design review F3. The engine's re-track ahead of the
  first segment rests on the review's case, and removes the software wait.
- The bench's standby case sets standby in one step of one scan and clears
  it after the scan ends; standby cleared during a scan is stated in the
  interface document but not run. The second scan of the scan-at-once case
  continues the first one's noise stream, and has the re-track check but no
  length check, since its command is a burst of writes. The bench cannot
  reach the partition's pins, so the re-track check reads the first freeze
  from the top's pins and the later ones from its model of the lane.
- The review findings F2, F5, G1, G2 and G4 are stated limits or rules with
  no bench case (`doc/design_review.rst`).
- The ECO reroutes 2,456 nets in sign-off's count (667 of them new and 121
  removed) and adds 6.3% of wire, since the router moves neighbours to make
  room among routed logic (`runs/eco-1.1.1.rst`). It raises the top's clock
  skew from 0.377 to 0.515 ns through the new flops' leaves.
- The top's mutant draw leaves one survivor, `sts_tap` of the partition
  without its reset, argued unobservable at the top's ports in the design
  review and caught by the project's reset-port check. The readout address
  that moves while a readout waits (survivor 96 of release 1.0) is held by
  the interface document and argued in the design review.
- The release layout scripts call one extraction-rules command of the
  router (`set_extraction_rules_file`) outside `tools/`. They are frozen as
  released; the ECO stage reaches it through a hook in `tools/`.
- The top adds about 6,900 repair cells to about 3,000 logic cells, mostly
  on long nets. A shared write bus and a read return per lane would remove
  most of them. No failing check asks for that RTL change
  (`runs/top-banks.rst`).
- CI runs the bench of release 1.0's configurations; the ECO's bench runs
  in `make signoff`.

## Hand-off views

`make handoff`, after `make signoff`, writes release 1.1.1 into
`build/handoff/rx_lane/` and `build/handoff/nene_rx/`, the top from the ECO
layout and its sign-off run (`make handoff-1.0` writes release 1.0's top
into `build/handoff-1.0/`): the merged GDS, the abstract LEF, Liberty at ss, tt and ff, the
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
| `eco/` | the ECO of releases 1.1 and 1.1.1: RTL and bench patches, and its make include |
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
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's checks: flat timing in `func` and `shift`, port budgets, clock insertion, skew and pin match, utilization and channels, standby power, the four-state reset, the partition ports in every reset cycle and the scan shift through all 20 chains; then the ECO of release 1.1.1 (`make eco-layout`), its `signoff run` and the same checks on its layout (`make signoff-eco`) |
| `make handoff` | the hand-off views of release 1.1.1 from the last `make signoff` |

The release run used `make signoff THREADS=4 PNR_THREADS=4 SIGNOFF_JOBS=8`;
synthesis and layout repeat exactly at a fixed thread count.

`build/` may be a link to a folder outside the checkout.
