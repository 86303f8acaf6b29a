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

![routed 16-class top, run release-3.1](runs/release-3.1/nene_rx_routed.png)

The 16-class top `nene_rx` of run release-3.1: four `rx_lane` along the
south edge, the four line-buffer macros above them and the register file
by the AXI pins on the west edge. The derivative's top of the same run is
`runs/release-3.1/nene_rx_c8_routed.png`.

## Release 3.1

Release 3.1 is release 3.0 with one design fix, in the AXI slave
(`runs/release-3.1.rst`). In release 3.0 a write whose `AWREADY` was up
when `s_axi_aresetn` fell still loaded the register file at the next
`axi_clk` edge, with the address and data that the master drove during its
reset. Now the slave takes address, data and strobes into registers at the
accepting edge, one flop decides from the port's handshake whether the
write acts, and the register file, the command strobes and the lanes'
write bus load from those registers one `axi_clk` edge later. A register
therefore changes one `s_axi_aclk` cycle after the accepting edge, and
`BVALID` keeps its timing (interface document, AXI4-Lite behaviour). The
AXI reset check of the synthesized top (`make check-axi-reset`) holds the
new paths to their rules, and the top's sign-off configuration carries the
fix's three hand-made mutants as faults.

The 16-class top's clock trees are now built from `clkbuf_4`, `clkbuf_8`
and `clkbuf_16`, as the partition's are. With `clkbuf_16` alone the new
layout's trees came out deeper, and the top's own power rose to 13.588 mW,
over its goal of 13.5 mW. The derivative's top keeps `clkbuf_16` alone,
since with the smaller cells its `fe_` inputs missed their budget.

Run release-3.1 laid out both tops again from commit a300fad (the
derivative's top from b35c2ea, which differs only in the derivative's
tree list), at 4 threads, reusing the partitions' layouts, which the fix
does not touch. Sign-off ran at all four levels with `--record`, the
partitions first: SIGNOFF PASS at `rx_lane`, `rx_lane_c8` and
`nene_rx_c8`, and SIGNOFF OPEN at `nene_rx` on release 1.2's cell-area
row alone, which `signoff/pending` lists with this run's figure. Every
project check passed on both products but `nene_rx`'s repair-cell count,
listed too. `make handoff` then wrote all four levels, with 48 slack
read-backs equal to the signed-off ones; its manifests name 8c8fe66, whose
commits after the release run change the partition bench and the records
only. The records are in `runs/release-3.1.rst`.

The ECO scripts and patches of releases 1.1.1 and 2.2 stand in `eco/1.1.1/`
and `eco/2.2/`, with their router hooks in `tools/eco/`. They run from their
own commits, 5e39bd0 and 24b0b31, and the build does not read them.

## Earlier releases

| release | commit | records | what it is |
|---|---|---|---|
| 3.0 | 129dae5 | `runs/fold-3.0.rst`, `runs/top-3.0.rst`, `runs/c8-1.rst`, `runs/release-3.0.rst` | both products from one RTL, with the decoder and AXI reset fixes |
| 2.2 | 24b0b31 | `runs/eco-2.2.rst`, `runs/release-2.2.rst` | the timing-unlock interrupt made in metal on release 2.1's spares |
| 2.1 | f9627ac | `runs/spares-2.1.rst`, `runs/release-2.1.rst` | release 2.0 with spare cells in both levels |
| 2.0 | 0ad94d9 | `runs/grade-2.0.rst`, `runs/release-2.0.rst` | the 90 MHz grade |
| 1.2 | 75c9dcc | `runs/top-1.2.rst`, `runs/release-1.2.rst` | 75 MHz, with release 1.1's change in its RTL |
| 1.1.1 | 5e39bd0 | `runs/eco-1.1.1.rst`, `runs/release-1.1.1.rst` | release 1.0's levels with an ECO |
| 1.0 | 92e3e52 | `runs/release-1.0.rst` | the first release |

`git checkout COMMIT` and `make signoff` rebuild a release alone.

## Targets and results of release 3.1

All figures are from run release-3.1 (commits a300fad and b35c2ea). The
partitions' layouts are release 3.0's, byte for byte. Setup is at ss
1.60 V 100 C and hold at ff, with 5% OCV. Flat timing is the project's
check with all four instances and sign-off's parasitics. Figures that rest
on the SRAMs' typical-only views (macro paths, SRAM power, and so the IR
drop) are estimates.

| target | specification | 16-class (`rx_lane` / `nene_rx`) | derivative (`rx_lane_c8` / `nene_rx_c8`) |
|---|---|---|---|
| core clock period (goal of the grade) | at most 11.111 ns | 11.111 ns at both levels | 11.111 ns at both levels |
| setup | slack >= 0 | +0.767 / +0.778 ns, flat +0.766 ns | +1.218 / +1.312 ns, flat +1.215 ns |
| hold at ff, and at ss | slack >= 0 | +0.088 / +0.102 ns, flat +0.055 ns at ff and +0.325 ns at ss | +0.044 / +0.101 ns, flat +0.005 ns at ff and +0.157 ns at ss |
| partition port budgets (sets v3 and c8-v1) | outside delay taken by the top within the set | `fe_` in 5.844, out 5.792 of 6.0 ns; north 1.094 and 0.951 of 2.778 ns; scan 5.835 and 6.162 of 7.5 ns | `fe_` in 5.898, out 5.861 of 6.0 ns; north 0.668 and 1.188 of 2.778 ns; scan 3.690 and 4.149 of 7.5 ns |
| die area (outline at RTL freeze) | at most 850,000 and 7,050,000 um2; 601,077 and 5,497,753 um2 | 847,413 / 7,014,407 um2 | 601,076 / 5,497,753 um2 |
| partition utilization | 50% (45% to 52%) | 49.7% | 50.7% |
| channels between partitions | at most 30 um | 29.44 um | 29.44 um |
| cell area (goals of the products) | 136,300 / 150,900 um2; 109,000 / 146,700 um2 | 123,951 / 147,197 um2 (spares apart 121,519 / 143,504) | 104,403 / 139,195 um2 (spares apart 102,691 / 136,222) |
| top cell area (release 1.2 goal) | at most 130,000 um2 | 147,197 um2, open | |
| top repair cells (release 1.2; the derivative's own limit) | at most 4,172; at most 6,817 | 7,145, open | 6,071 |
| insertion delay | 3.5 ns in a partition, 6.0 ns to any sink | 2.303 / 4.160 ns | 2.202 / 3.877 ns |
| clock skew | 0.8 ns over the flat design | 0.620 ns (project check 0.621 ns) | 0.429 ns (project check 0.579 ns) |
| partition clock pins (plan) | matched within 0.1 ns, at most 2.3 ns | 0.038 ns apart, latest 1.710 ns | 0.023 ns apart, latest 1.675 ns |
| top's own power at the workload (goal) | at most 13.5 mW | 12.484 mW | 12.325 mW |
| standby standard-cell power | at most 15% of full load | 5.6% (4.06 of 73.10 mW) | 6.4% (4.23 of 66.03 mW) |
| static IR drop | 1.0% partition, 2.0% top, per rail | 0.038% / 0.368% | 0.032% / 0.342% |
| spare reach (plan) | 150 um in a partition, 250 um at the top | 125.0 / 211.9 um | 123.0 / 222.7 um |
| partition signals met1 to met4, top to met5 | routing layers | sign-off routing passes at every level | sign-off routing passes at every level |
| loop latency, line output | at most 6 cycles; 120 cycles a line | 6; 120 (bench figures) | 6; 120 |
| eye-scan phase error (goal) | at most 2 codes | 1.45 codes (seed 1) | 1.55 codes (seed 1) |
| coverage | 90% lines and branches | 99.6% and 99.5% / 99.5% and 98.8% | 99.6% and 99.5% / 99.5% and 98.8% |
| mutants | 85% of all, 70% of control | 28 of 30 and 20 of 20 / 29 of 30 and 20 of 20 | 27 of 30 and 20 of 20 / 29 of 30 and 19 of 20 |
| scan | 4 chains a partition, 4 at the top | 20 chains shift intact, 8,853 scan flops | 20 chains shift intact, 7,792 scan flops |
| reset | no control output unknown after reset; ports as specified in each reset cycle | four-state and reset-port checks pass | four-state and reset-port checks pass |
| AXI reset (project check) | no register outside the AXI reset's own cells loads from it, but one deciding flop; the write ports load only the slave's write registers | 0 of 9 items failed | 0 of 9 items failed |
| DRC, LVS, antenna | clean | 0 violations at every level | 0 violations at every level |

Metal density is not checked: the block carries no metal fill, which is
added and checked on the chip. The insides of the SRAMs are black boxes to
DRC and LVS.

## Open items

- In the release run the partitions' mutant draws left mutants 17 (the
  K29.7 term of the decoder of symbol position 2 inverted, a survivor since
  release 3.0 that was not listed then) and 12 (bit 4 of `sts_ref` held at
  0, caught by the workload run in release 3.0 but not since the bench
  follows the write's new timing) at both partitions, and mutant 11 (bit 11
  of a statistics count held at 0) at `rx_lane_c8`. Two bench commits after
  the release run (6fd08c4, 7dc4cf8) send every 10-bit group through each
  of the four decoders and check the lane's code outputs and their status
  copies in every cycle. With them `signoff run --only
  lock,design,bench,mutants,coverage` catches 30 of 30 at `rx_lane` and
  29 of 30 at `rx_lane_c8`, where mutant 11 survives. Counting the top's
  bench alone, as a release does, `rx_lane_c8` reads 83.3%, under the
  85% bar. In the release run the derivative's top left control mutant 99
  (`pending_addr` of a lane's statistics loading with every `es_rd_req`).
  In CI on bfc131e the same mutant was set aside by rule, without proof, as
  a change of a RAM's unused reads, so that draw reads 20 of 20 there; no
  test was added for it. No whole sign-off has run on the bench of 6fd08c4
  and later, so the partitions' reports of the release run no longer match
  it.
- No bench run reset a lane in the middle of a statistics sweep, so a sweep
  class counter that kept its value through the master reset passed every
  test in CI. The bench now has two such cases, and the interface document
  states the outcome (Requests that meet).
  - The top bench's master reset run (da9a658) cuts the first sweep of a
    dwell-16 scan of lane 0 at its middle class, timed from the offset at
    `fe_pi_code`. After the release it clears the lane, scans it and reads
    both first steps back against the statistics model, and every class of
    step 0 must have hits.
  - The partition bench (655c3de) cuts a sweep in each cycle from the
    dwell's last word to `es_done`, and a clear at 25 cycles (24 at eight
    classes), then reads a fresh dwell's step back whole.
  - The lost reset is a fault of all four levels' sign-off configurations
    (`tests/faults/stats_sweep_class_reset.patch`), and `signoff run
    --only faults` finds it caught by the master reset run at each (run
    reset-sweep, `runs/reset-sweep.rst`).

  What these cases leave out:
  - The top case makes one cut, aimed from the documented scan timing, so
    it catches the fault only within 7 cycles of its aim at 16 classes and
    3 at eight.
  - Its first error is the interpolator code returning early, because the
    cut sweep ends early. A fault that skipped classes without shortening
    the sweep is not shown to fail on the counts alone.
  - A clear is cut at sampled cycles, not in each of its cycles.
  - The words of the cut command itself are not checked, since the
    interface document leaves them free.
  - The partition bench checks the reset values of its outputs only while
    `rst_n` is low, not in the first cycle after the release.
- The `runs/signoff.csv` rows of `rx_lane` and `rx_lane_c8` come from
  `signoff run --only ... --record` runs on the same layouts and bench,
  after the whole runs' own rows were lost from the working tree before
  they were committed; they equal the lost rows. `nene_rx` was run whole a
  second time with `--record` for its rows.
- The derivative's flat hold at ff is +0.005 ns, on `s_axi_bresp` in
  `shift`, whose output reference the flat design sets later than the top
  alone does. The same path read -0.019 ns in the trial with the smaller
  clock buffers.
- The review of the write fix ran after the RTL was committed and the tops
  had been laid out once, not before.
- The bench's runs take 40 to 53 s in all, over the 40 s above which
  sign-off notes that gatesim and mutants slow down.
- The top bench's tasks are static methods of a class, which cut its build
  from about 13 minutes to 28 s. To keep the order in which the simulator
  resumes waiting processes, and so the bench's cycle timing, the
  dispatcher names the class's events in a list of waits that never run.
  That rests on the installed Verilator's scheduling, and it hides a race
  of the bench at falling `clk` edges (a read that returns there and the
  process that advances the sources on the same edge), which stays.
- CI, run on bfc131e in a clean clone beside the lock with an empty HOME,
  passed 24 of 24 steps in 10.8 minutes, within its aim of 20. Its
  mutant draws caught 30 of 30 and 20 of 20 at `rx_lane`, 29 of 30 and
  20 of 20 at `rx_lane_c8` (survivor 11) and at both tops (survivor
  `sts_tap`). The commits after it change the README and the records
  only.
- The 16-class top's cell area (147,197 um2 in release 3.1, against
  release 1.2's 130,000) and its repair cells (7,145 against 4,172) miss
  release 1.2's targets, while the release's own area goals are met. About
  4,300 repeaters sat on wires that the floorplan fixes in release 1.2's
  count, and the grade adds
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
  (`runs/top-3.0.rst`). Release 3.0's top reads 13.042 mW and a skew of
  0.537 ns. In release 3.1 the trees built from `clkbuf_16` alone came two
  levels deeper again (13.588 mW), and with `clkbuf_4` to `clkbuf_16` the
  top reads 12.484 mW and a skew of 0.620 ns. The derivative's top keeps
  `clkbuf_16` alone, so the two products' trees are built from different
  lists.
- The review of release 2.2's change left three cases unrun. The training run now
  takes two of them. A lock that falls at the end of the first window after
  `es_done` (255 or 251 cycles later, with and without an interpolator
  override over the scan's end) sets the bit. In a scan's 80-cycle window a
  fall at the engine's take and one at the edge before the first freeze set
  it, and a window that ends at the freeze edge restarts there and sets
  nothing. Scan capture at the `clk` rate through the longer read path of
  bit 4 is still unchecked. The review ran after the patch had first been
  applied to a trial layout, not before.
- Signoff's mutant draw puts no mutant into the timing-unlock logic or the
  write fix. The five mutants of the first that were made by hand
  (`runs/eco-2.2.rst`) and the three of the second are faults of the 16-class
  top's sign-off configuration (`tests/faults/`), each caught by the bench
  run that it names. The derivative's configurations list only the sweep
  class counter's lost reset, which every level lists.
- Scan capture at the `clk` rate met 11.111 ns with 0.22 ns to spare on
  release 2.0's layout in one measurement that no check repeats, and it was
  not measured again since; the plan states the margin for capture at
  13.333 ns or slower.
- The router's own extraction puts the top's clock tree 0.11 ns earlier at
  ff than sign-off's, so the routed step of the top extracts with the open
  extractor; the partition's flow keeps the router's.
- The reset-value bench counts in the mutant check of ordinary sign-off
  runs but not at a release, where the top's draw falls to 28 of 30.
- The top's mutant draw at both products leaves one survivor, `sts_tap` of the partition
  without its reset, argued unobservable at the top's ports in the design
  review and caught by the project's reset-port check.
- The worst scan phase error over six seeds was 1.85 codes on release
  1.1.1's engine, which both products keep; sign-off runs seed 1 (1.45 and
  1.55 in release 3.1).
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
| `make ci` | the test command (run by `.ci/run`): lock, design, bench, mutant and coverage checks of all four levels (beside the other steps), synthesis, the AXI reset check of both tops' synthesized netlists, both partitions to GDS with their views, placement of `rx_lane` and `rx_lane_c8` through scan, equivalence of the `rx_lane` netlist with the RTL, early sign-off of all four levels, the grade check of both products, and the floorplan and spare checks of all four levels at placement with their broken cases |
| `make synth` | the synthesis netlists of all four levels under `build/` (`synth-rx_lane_c8` and `synth-nene_rx_c8` for the derivative alone) |
| `make place-rx_lane place-nene_rx` | placed databases |
| `make gds-rx_lane_c8 gds-nene_rx_c8` | the eight-class derivative's layouts |
| `make signoff` | for each product in turn (`make signoff-product`, then `make signoff-product PRODUCT=c8`): every level to GDS, then `signoff run` at each level and the project's checks: flat timing in `func` and `shift`, port budgets, clock insertion, skew and pin match, utilization and channels, the top's repair cells, the spare cells, the AXI reset's reach in the synthesized top, standby power, the four-state reset, the partition ports in every reset cycle and the scan shift through all 20 chains; a check whose key `signoff/pending` lists is reported as open |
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
