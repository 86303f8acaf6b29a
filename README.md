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

![routed top](runs/pass2/nene_rx_routed.png)

Both levels give SIGNOFF PASS: the partition `rx_lane` in run pass-2 and
the top `nene_rx` in its rerun, pass-3, on the same layouts (commit 4baf655
onwards). The design is not yet signed off as a whole, because one of the
project's own checks still misses a plan target: the four partition clock
pins are 0.169 ns apart against 0.1 ns (`signoff/pending`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +1.457 ns (`rx_lane`), +2.429 ns (`nene_rx`), +1.617 ns flat with all four instances | pass-2 |
| hold at ff, and at ss | slack >= 0 | +0.091 ns (`rx_lane`), +0.112 ns (`nene_rx`), flat +0.047 ns at ff and +0.368 ns at ss | pass-2 |
| partition utilization | 50% | 49.4% | pass-2 |
| channels between partitions | at most 30 um | 29.44 um | pass-2 |
| partition signals met1 to met4, top to met5 | routing layers | sign-off routing passes at both levels | pass-2 |
| insertion delay | 3.5 ns in a partition, 6.0 ns to any sink | 2.582 ns, 4.473 ns | pass-2 |
| clock skew | 0.8 ns over the flat design | 0.644 ns | pass-2 |
| partition clock pins | matched within 0.1 ns (plan) | 0.169 ns, open | pass-2 |
| standby standard-cell power | at most 15% of full load | 12.5% (8.22 of 65.83 mW) | pass-2 layouts |
| static IR drop | 1.0% partition, 2.0% top | 0.03% partition over its met5 pins, 0.37% top fed at the die edge | pass-2, partial run before it for the top figure |
| loop latency | at most 6 cycles | 6 (bench figure `loop_latency_cycles`) | pass-2 |
| line output | 120 cycles a line at 128 bits | 120 (bench figure `line_cycles`) | pass-2 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | passed at both levels; 29 of 30 mutants caught at the top | pass-2 |
| scan | 4 chains a partition, 4 at the top | 20 chains shift intact, no control output unknown after reset | pass-2 layouts |
| DRC, LVS, antenna | clean | 0 violations at both levels (density not checked, SRAMs black boxes) | pass-2 |

Figures that rest on the SRAMs' typical-only views (macro paths, power) are
estimates. Each run is recorded in `runs/`, and the project's own checks
(flat timing, clock, utilization, scan, four-state reset, standby power)
run in `make signoff`.

## Figures for the freeze

| level | cells (synthesis) | cell area after layout | macro area | core |
|---|---|---|---|---|
| `rx_lane` | 9,161 | 121,579 um2 | 284,538 um2 | 1,294.44 x 647.36 um (2:1, 49.4%) |
| `nene_rx` | 5,847 (plus 4 partitions) | 141,140 um2 | 4,152,501 um2 (with the partitions) | 5,280.80 x 1,321.92 um (4:1) |

At 50% the partition needs (121,579 + 7,782 taps + 284,538) / 0.5 =
827,798 um2, or 1,287 x 643 um at 2:1. The row of four partitions with
29.44 um channels is then 5,236 um long.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the design plan, the interface document, integration notes and the design review |
| `rtl/` | SystemVerilog: `lane/` for the partition, `top/` for the top, `lib/` for the wrappers of kit cells and macros |
| `tb/` | the top-level testbench and the reference model |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | the layout flow: setup, floorplan, power, placement, clock and ECO scripts for each level |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `tools/` | everything that names the EDA tools: make include, synthesis script, versions |
| `runs/` | the run table and a record of each run that decided something |

## Use

The tools are listed in `tools/README.rst`. The sign-off command `signoff` is
required as well, and only its SIGNOFF PASS counts as signed off.

| command | result |
|---|---|
| `make ci` | the test command (run by `.ci/run`): lock, design, bench and mutant checks of both levels, synthesis, placement of `rx_lane` through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, and the floorplan check |
| `make synth` | both synthesis netlists under `build/` |
| `make place-rx_lane place-nene_rx` | placed databases |
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's own checks |

`build/` may be a link to a folder outside the checkout.
