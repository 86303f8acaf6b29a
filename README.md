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

![placed top](runs/trial/nene_rx_placed.png)

The design is not signed off. It is at the trial-netlist stage: both levels
are synthesized and placed at full size on the designed floorplan.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at ss 1.60 V 100 C, 5% OCV | slack >= 0 | +1.32 ns (`rx_lane`), +0.58 ns (`nene_rx`), placement, estimated wires | trial-1, 53fa976 |
| hold at ff, and at ss | slack >= 0 | not measured yet (no clock tree in trial-1) | |
| partition utilization | 50% | 49% at placement | trial-1, 53fa976 |
| channels between partitions | at most 30 um | 30.36 um in the floorplan script, not yet measured by the project's script | trial-1, 53fa976 |
| partition signals met1 to met4, top to met5 | routing layers | set in the flow, not routed yet | |
| insertion delay | 3.5 ns in a partition, 6.0 ns to any sink | not measured yet | |
| clock skew | 0.8 ns | not measured yet | |
| standby standard-cell power | at most 15% of full load | not measured yet | |
| static IR drop | 1.0% partition, 2.0% top | not measured yet | |
| loop latency | at most 6 cycles | bench figure not printed yet | |
| line output | 120 cycles a line at 128 bits | bench figure not yet printed | |
| cells | 16,000 a lane, 12,000 top (planned) | 9,203 a lane, 5,852 top | trial-1, 53fa976 |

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
