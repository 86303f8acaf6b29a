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

![routed top, release 1.2](runs/release-1.2/nene_rx_routed.png)

Release 1.2 is commit 75c9dcc. It rebuilds the top from RTL with release
1.1.1's function at every port and recovers area and power; the partition
rebuilds bit for bit as released. `make signoff` from a fresh clone of it,
with an empty `build/` and an empty HOME, gave SIGNOFF PASS at `rx_lane`
and SIGNOFF OPEN at `nene_rx`, whose only open item is the goal on the top's
cell area, and every project check passed but the top's repair-cell count
(run release-1.2, `runs/release-1.2.rst`). Both misses stand in
`signoff/pending` with their cause, so release 1.2 is not signed off at
those two targets. The top's own power fell by a third and meets its goal.
The commits after it add the release records, the integration notes'
figures and the wording of one line that the hand-off's run check prints;
no design, flow, constraint or check changed.

What changed since release 1.1.1 (commit 5e39bd0):

- The eye-scan change of release 1.1.1 stands in `rtl/` and `tb/`, and the
  ECO stage, its patches and its configuration are gone. CI runs the held
  release 1.1.1 bench with the eye-scan cases.
- Each lane's writable words (68 bits) stand in its interface bank, written
  over one write bus from the register file and read back over one 32-bit
  return per lane, which also carries the statistics data. The seldom-loaded
  register groups (bank settings, status copies, statistics data, eye-scan
  copies, line counters, readout reply) are clocked through gates (design
  plan, Lane interface registers and Clock gates of register groups; design
  review H1 to H8).
- The layout builds the groups' clock trees first, repairs hold on the fast
  corner's wire estimate and only at the ends under the margin, and pads the
  last hops from the lanes on each corner's extraction after routing
  (`runs/top-1.2.rst`).
- A bench of the top's own, `tests/reset_values_tb.sv`, checks the lane
  words' reset values around master resets, and catches a mutant that the
  held bench let survive.
- The extraction rules and the hold repair of the layout scripts go through
  hooks in `tools/`.

Release 1.1.1 is rebuilt by `make signoff` from a clone of commit 5e39bd0,
which builds release 1.0's levels and applies the ECO on them; release 1.0
alone is rebuilt the same way from commit 92e3e52.

## Targets and results

All figures come from run release-1.2; release 1.1.1's top (the ECO layout,
run release-1.1.1) stands beside them where the top changed. The partition
is the same in both.

| target | specification | measured (1.1.1 / 1.2) |
|---|---|---|
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +1.443 ns (`rx_lane`), top +1.115 / +1.660 ns, flat with all four instances +1.116 / +1.234 ns |
| hold at ff, and at ss | slack >= 0 | +0.091 ns (`rx_lane`), top +0.091 / +0.007 ns, flat +0.091 / +0.019 ns at ff and +0.387 / +0.310 ns at ss |
| partition port budgets, set v2 held | outside delay taken by the top within the set | `fe_` inputs 5.905 / 5.906 of 6.0 ns, `fe_` outputs 5.751 / 5.737 of 6.0 ns, north 1.235 / 1.207 and 1.393 / 1.004 of 3.333 ns, scan 1.000 / 1.175 and 1.731 / 0.451 of 16.0 ns in `shift` |
| top cell area (release 1.2 goal) | at most 130,000 um2 | 156,117 / 139,625 um2 (10.6% less), open |
| top repair cells (release 1.2) | at most 4,172, half of 1.1.1's | 8,344 / 6,638 (20.4% fewer), open |
| top's own power at the workload (goal) | at most 11.94 mW, 75% of 1.1.1's | 15.92 / 10.75 mW (32.5% less): clock 7.07 / 5.51, sequential 7.46 / 4.02, combinational 1.39 / 1.21 mW |
| partition utilization | 50% | 49.3% |
| channels between partitions | at most 30 um | 29.44 um |
| die area (outline at RTL freeze) | at most 850,000 um2 and 7,050,000 um2 | 847,413 um2 and 7,014,407 um2 |
| partition signals met1 to met4, top to met5 | routing layers | sign-off routing passes at every level |
| insertion delay | 3.5 ns in a partition, 6.0 ns to any sink | 2.311 / 2.290 ns in a partition, 4.391 / 4.208 ns to the latest sink |
| clock skew | 0.8 ns over the flat design | 0.515 / 0.447 ns |
| partition clock pins (plan) | matched within 0.1 ns, at most 2.3 ns | 0.090 / 0.042 ns apart; latest 1.945 / 1.759 ns at ss |
| standby standard-cell power | at most 15% of full load | 12.8% (8.42 of 65.99 mW) / 5.9% (3.57 of 60.89 mW) |
| static IR drop | 1.0% partition, 2.0% top, per rail | `rx_lane` 0.024% VDD, 0.034% VSS; top 0.373% / 0.333% on the worst rail, fed at the die edge |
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
length fell from 2.15 to 1.83 m.

## Open items

- The top's cell area (139,625 um2 against 130,000) and its repair cells
  (6,638 against 4,172) miss release 1.2's targets. About 4,300 repeaters
  sit on wires that the floorplan fixes: the register file and the engines
  to the four banks and back, the AXI ports on the west edge, the banks'
  own width and the `ol_`, `fe_` and scan ports. Keeping no placement
  repair, larger buffers, a denser placement and spent slack were tried and
  kept no gain (`runs/top-1.2.rst`).
- The `fe_` inputs take 5.906 ns of the partition's 6.0, 1 ps more than
  release 1.1.1's 5.905 ns; the outputs take 5.737 ns, less than its 5.751.
  The split between inputs and outputs follows the register that the
  constraints take as the mean clock arrival, and the three layouts that
  moved it (`fe_` port buffers a size up before the tree or after routing,
  and a shorter route lead) made one side or the timing worse.
- The top's hold slack at ff is +0.007 ns at sign-off. The routed step pads
  the hops from the lanes to a 0.10 ns margin on the router's extraction,
  which finds the H heavier than sign-off does.
- The reset-value bench counts in the mutant check of ordinary sign-off
  runs but not at a release, where the top's draw falls to 28 of 30.
- The top's mutant draw leaves one survivor, `sts_tap` of the partition
  without its reset, argued unobservable at the top's ports in the design
  review and caught by the project's reset-port check. The readout address
  that moves while a readout waits (survivor 96 of release 1.0, 97 of the
  ECO's draws) is proved equivalent in this draw; the design review records
  the draws it survived and why they differ.
- The worst scan phase error over six seeds was 1.85 codes on release
  1.1.1's engine, which release 1.2 keeps; sign-off runs seed 1 (1.60).
- The bench gaps of release 1.1.1 stand: no length check on the scans
  started at once, the re-track check read from the top's pins and the lane
  model, standby cleared during a scan not run, and review findings F2,
  F5, G1, G2 and G4 stated with no case.

## Hand-off views

`make handoff`, after `make signoff`, writes release 1.2 into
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
| `make handoff` | the hand-off views of release 1.2 from the last `make signoff` |

The release run used `make signoff THREADS=4 PNR_THREADS=4 SIGNOFF_JOBS=8`;
synthesis and layout repeat exactly at a fixed thread count.

`build/` may be a link to a folder outside the checkout.
