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

![routed top](runs/pass1/nene_rx_routed.png)

The design is not signed off. Both levels reach GDS and pass every layout,
timing and deck check of the sign-off command (run pass-1, commit 46fc944),
and the checks that need the testbench are still open.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +2.310 ns (`rx_lane`), +1.739 ns (`nene_rx`), +1.463 ns flat with all four instances | pass-1, 46fc944 |
| hold at ff and ss | slack >= 0 | +0.052 ns (`rx_lane`), +0.076 ns (`nene_rx`), +0.038 ns flat at ff | pass-1, 46fc944 |
| partition utilization | 50% | 49.4% | pass-1, 46fc944 |
| channels between partitions | at most 30 um | 29.44 um | pass-1, 46fc944 |
| partition signals met1 to met4, top to met5 | routing layers | sign-off routing passes at both levels | pass-1, 46fc944 |
| insertion delay | 3.5 ns in a partition, 6.0 ns to any sink | 2.509 ns, 4.328 ns | pass-1, 46fc944 |
| clock skew | 0.8 ns over the flat design | 0.465 ns | pass-1, 46fc944 |
| partition clock pins | matched within 0.1 ns | 0.032 ns | pass-1, 46fc944 |
| standby standard-cell power | at most 15% of full load | 12.6% on the first routed netlists, estimated wires; the bench's runs were failing then, so the check fails | before pass-1 |
| static IR drop | 1.0% partition, 2.0% top | not measured: sign-off needs the bench's workload first | |
| loop latency | at most 6 cycles | bench figure not printed yet | |
| line output | 120 cycles a line at 128 bits | bench figure not printed yet | |
| scan | 4 chains a partition, 4 at the top | 20 chains shift intact | pass-1, 46fc944 |
| DRC, LVS, antenna | clean | 0 violations at both levels (density not checked, SRAMs black boxes) | pass-1, 46fc944 |

## Figures for the freeze

| level | cells (synthesis) | cell area after layout | macro area | core |
|---|---|---|---|---|
| `rx_lane` | 9,202 | 121,453 um2 | 284,538 um2 | 1,294.44 x 647.36 um (2:1, 49.4%) |
| `nene_rx` | 5,854 (plus 4 partitions) | 142,976 um2 | 4,152,501 um2 (with the partitions) | 5,280.80 x 1,321.92 um (4:1) |

At 50% the partition needs (121,453 + 7,782 taps + 284,538) / 0.5 =
827,546 um2, or 1,286 x 643 um at 2:1. The row of four partitions with
29.44 um channels is then 5,233 um long.

Open items are listed in `signoff/pending` and `tb/pending`, and each run
is recorded in `runs/`.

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
| `make ci` | the test command: lock, design and bench checks of both levels, synthesis, placement of `rx_lane` through global placement, equivalence of that netlist with the RTL, early sign-off of both levels, and the floorplan check |
| `make synth` | both synthesis netlists under `build/` |
| `make place-rx_lane place-nene_rx` | placed databases |
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's own checks |

`build/` may be a link to a folder outside the checkout.
