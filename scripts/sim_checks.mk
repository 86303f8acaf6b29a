SIM_CHECK_DIR := $(BUILD)/simchecks$(PRODUCT:%=-%)

# PRODUCT
# The checks run on the levels that PRODUCT selects, LANE and TOP, with the design
# description's RTL, include folders and bench. The benches of the checks take the top and
# the partition by name, and the four-state check the ID that the interface document gives
# each product.
SIM_DESIGN := designs/$(TOP).json
SIM_RTL := $(shell jq -r '.files[]' $(SIM_DESIGN))
SIM_RTL_INCLUDES := $(addprefix +incdir+,$(shell jq -r '.inc[]' $(SIM_DESIGN)))
SIM_LEVELS := +define+NENE_RX_TOP=$(TOP) +define+NENE_RX_PARTITION=$(LANE)
SIM_ID_nene_rx := 4E525802
SIM_ID_nene_rx_c8 := 4E523802

# Cells come from the kit's functional models, in the netlists and behind the RTL's wrappers.
# Every flop and latch gets a unit delay, so that a clock tree without delays cannot race the
# data it clocks.
SIM_DEFINES := +define+FUNCTIONAL +define+UNIT_DELAY=\#1
SIM_MODELS := -v $(KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(foreach ram,$(sort $(STATS_MACRO_$(LANE)) $(LINEBUF_MACRO_$(TOP))),-v $(KIT)/sky130_sram_macros/verilog/$(ram).v)

# LAYOUT NETLISTS
# The checks read the last stage that each level has written, and never build one.
SIM_LAYOUT_STAGES := 2_3_place_detail 3_clock 4_1_global_route 4_2_detail_route final
sim_last_stage = $(lastword $(foreach stage,$(SIM_LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$1/$(stage).v),$(stage))))
$(foreach level,$(LANE) $(TOP),$(eval SIM_STAGE_$(level) ?= $$(call sim_last_stage,$(level))))
SIM_NETLIST_LANE = $(BUILD)/$(LANE)/$(SIM_STAGE_$(LANE)).v
SIM_NETLIST_TOP = $(BUILD)/$(TOP)/$(SIM_STAGE_$(TOP)).v
SIM_NETLISTS = $(SIM_NETLIST_TOP) $(SIM_NETLIST_LANE)

# $(call sim_need_files,FILES): stops the recipe when one of the files is missing
sim_need_files = $(if $(filter-out $(wildcard $1),$1),@echo "missing: $(filter-out $(wildcard $1),$1)"; exit 1)

# $(call sim_passed,LOG,WORD): the bench printed WORD PASS and the simulator ended cleanly
sim_passed = { grep -q '^$2 PASS' $1 && ! grep -q -e '^$2 FAIL' -e '^simulator exit' $1; }

# $(call sim_expected,CASE,LOG): the failing run's log holds every line of the case's expected file
sim_expected = { missed=0; \
    while read -r line; do grep -qF "$$line" $2 || { echo "$1: not caught: $$line"; missed=1; }; \
    done < tests/cases/$1/expected; \
    [ $$missed -eq 0 ] && echo "$1: failed as expected"; }

# $(call sim_caught,CASE,LOG,WORD): the run on the case's broken input failed as expected
sim_caught = { if $(call sim_passed,$2,$3); then echo "$1: the check passed a broken input"; false; \
    else $(call sim_expected,$1,$2); fi; }

# STANDBY POWER
POWER_DIR := $(SIM_CHECK_DIR)/power
POWER_LIMIT_PCT := 15
POWER_BAD_LIMIT_PCT := 1
SIM_BENCH_FILES ?= $(shell jq -r '.bench.files[]' $(SIM_DESIGN))
SIM_BENCH_OPTIONS := $(addprefix +incdir+,$(shell jq -r '.bench.inc[]' $(SIM_DESIGN))) \
    $(addprefix +define+,$(shell jq -r '.bench.defines // [] | .[]' $(SIM_DESIGN)))
SIM_BENCH_SCOPE := nene_rx_tb/dut
SIM_BENCH_PERIOD_NS := $(CLK_PERIOD_NS)

# Each window is two of the run's figures and a delay after the first. Standby is measured
# from 300 cycles after the standby write, since the bench fails a lane that has not parked
# within 200.
POWER_WINDOW_workload := traffic_start_ns traffic_end_ns 0
POWER_WINDOW_standby := standby_start_ns standby_end_ns 4000

# The layout files are copied first, so that every step reads the same design while the
# layout is being redone.
POWER_DESIGN := $(POWER_DIR)/design
POWER_NETLISTS := $(POWER_DESIGN)/$(TOP).v $(POWER_DESIGN)/$(LANE).v

$(POWER_DESIGN)/copied: FORCE
	$(call sim_need_files,$(SIM_NETLISTS) $(SIM_NETLISTS:.v=.odb))
	mkdir -p $(@D)
	cp $(SIM_NETLIST_TOP) $(@D)/$(TOP).v
	cp $(SIM_NETLIST_TOP:.v=.odb) $(@D)/$(TOP).odb
	cp $(SIM_NETLIST_LANE) $(@D)/$(LANE).v
	cp $(SIM_NETLIST_LANE:.v=.odb) $(@D)/$(LANE).odb
	touch $@

$(POWER_DIR)/%.bench.log: $(POWER_DESIGN)/copied
	$(call sim_need_files,$(SIM_BENCH_FILES))
	$(SIM) $(SIM_DEFINES) $(SIM_BENCH_OPTIONS) $(POWER_NETLISTS) $(SIM_MODELS) $(SIM_BENCH_FILES) +test=$* \
	    +period_ns=$(SIM_BENCH_PERIOD_NS) > $@ 2>&1 || echo "simulator exit $$?" >> $@

$(POWER_DIR)/%.window: $(POWER_DIR)/%.bench.log
	awk -v first=$(word 1,$(POWER_WINDOW_$*)) -v last=$(word 2,$(POWER_WINDOW_$*)) -v delay=$(word 3,$(POWER_WINDOW_$*)) \
	    '$$1 == "FIGURE" && $$2 == first {start = $$3 + delay} $$1 == "FIGURE" && $$2 == last {end = $$3} \
	    END {if (start == "" || end <= start) exit 1; print start, end}' $< > $@.new \
	    || { echo "the bench's $* run gave no window"; exit 1; }
	mv $@.new $@

# The second run stops at the end of the window and dumps only the window.
$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.window tests/power/activity_window.sv tests/power/vcd_names.py
	$(SIM) $(SIM_DEFINES) $(SIM_BENCH_OPTIONS) $(POWER_NETLISTS) $(SIM_MODELS) $(SIM_BENCH_FILES) \
	    tests/power/activity_window.sv \
	    +test=$* +period_ns=$(SIM_BENCH_PERIOD_NS) +activity_dump=$(POWER_DIR)/$*.dump.vcd \
	    $$(awk '{print "+activity_start_ns=" $$1, "+activity_end_ns=" $$2}' $<) > $(POWER_DIR)/$*.dump.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/$*.dump.log; exit 1; }
	python3 tests/power/vcd_names.py $(POWER_DIR)/$*.dump.vcd $@
	rm $(POWER_DIR)/$*.dump.vcd

.PRECIOUS: $(POWER_DIR)/%.bench.log $(POWER_DIR)/%.window $(POWER_DIR)/%.vcd

POWER_CELL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_LIBS_$(TOP) := $(POWER_CELL_LIB) $(call ram_lib,$(LINEBUF_MACRO_$(TOP))) $(BUILD)/$(LANE)/$(LANE)_typical.lib
POWER_LIBS_$(LANE) := $(POWER_CELL_LIB) $(call ram_lib,$(STATS_MACRO_$(LANE)))
POWER_SCOPES_$(TOP) := $(SIM_BENCH_SCOPE)
POWER_SCOPES_$(LANE) := $(foreach lane,0 1 2 3,$(SIM_BENCH_SCOPE)/u_lane$(lane))
POWER_DUMPS := workload $(POWER_DIR)/workload.vcd standby $(POWER_DIR)/standby.vcd

# Each level is measured in its own database, the partition once for every instance.
$(POWER_DIR)/%.power: $(POWER_DIR)/workload.vcd $(POWER_DIR)/standby.vcd scripts/standby_power.tcl
	$(call sim_need_files,$(POWER_LIBS_$*) $(SDC_$*))
	POWER_LIBS="$(POWER_LIBS_$*)" POWER_DB=$(POWER_DESIGN)/$*.odb POWER_SDC=$(SDC_$*) \
	    POWER_DUMPS="$(POWER_DUMPS)" POWER_SCOPES="$(POWER_SCOPES_$*)" POWER_RESULTS=$@.new \
	    $(PNR) scripts/standby_power.tcl > $(POWER_DIR)/$*.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*.log; exit 1; }
	mv $@.new $@

POWER_RESULTS := $(POWER_DIR)/$(TOP).power $(POWER_DIR)/$(LANE).power

# $(call power_ratio,LIMIT_PCT): prints the figures and fails when standby is above the limit
power_ratio = awk -v limit=$1 '{power[$$1] += $$3} END { \
        ratio = 100 * power["standby"] / power["workload"]; \
        printf "workload_cell_power_mw %.2f\nstandby_cell_power_mw %.2f\n", power["workload"], power["standby"]; \
        printf "standby_power_ratio_pct %.1f\n", ratio; \
        if (ratio > limit) {printf "standby power is above %s%% of the workload power\n", limit; exit 1}}' \
    $(POWER_RESULTS)

# The bad case is a limit of 1% on the same figures.
power_caught = { if $(call power_ratio,$(POWER_BAD_LIMIT_PCT)) > $(POWER_DIR)/bad.log; then \
    echo "power_bad: the check passed a limit of $(POWER_BAD_LIMIT_PCT)%"; false; \
    else $(call sim_expected,power_bad,$(POWER_DIR)/bad.log); fi; }

check-power: $(POWER_RESULTS)
	@echo "netlists $(SIM_NETLISTS)"
	@status=0; \
	$(call power_ratio,$(POWER_LIMIT_PCT)) || status=1; \
	for run in workload standby; do \
	    log=$(POWER_DIR)/$$run.bench.log; \
	    if ! $(call sim_passed,$$log,BENCH); then \
	        echo "the bench's $$run run failed on these netlists:"; \
	        grep -m 8 -e '^ERROR' -e '^BENCH FAIL' -e '^simulator exit' $$log; \
	        status=1; \
	    fi; \
	done; \
	$(power_caught) || status=1; \
	exit $$status

check-power-bad: $(POWER_RESULTS)
	@$(power_caught)

# RESET X-STATE
XSTATE_DIR := $(SIM_CHECK_DIR)/xstate
XSTATE_TB := tests/xcheck/xcheck_tb.sv
XSTATE_PLUSARGS ?=
XSTATE_RUNS := rtl synth layout
SIM_SYNTH_NETLIST_TOP := $(BUILD)/$(TOP)/synth/$(TOP).v
SIM_SYNTH_NETLIST_LANE := $(BUILD)/$(LANE)/synth/$(LANE).v
XSTATE_DESIGN_rtl = $(SIM_RTL_INCLUDES) $(SIM_RTL)
XSTATE_DESIGN_synth = $(SIM_SYNTH_NETLIST_TOP) $(SIM_SYNTH_NETLIST_LANE)
XSTATE_DESIGN_layout = $(SIM_NETLISTS)
XSTATE_DESIGN_bad = $(XSTATE_DIR)/bad.v $(SIM_SYNTH_NETLIST_LANE)

# The bad copy loses the reset of a write response bit, which holds its value until a write.
$(XSTATE_DIR)/bad.v: FORCE
	$(call sim_need_files,$(SIM_SYNTH_NETLIST_TOP))
	mkdir -p $(@D)
	python3 tests/cases/tie_pin.py $(SIM_SYNTH_NETLIST_TOP) $@ "1'b1" --pin 'u_ctrl/u_axi/s_axi_bresp[1]$$_DFFE_PN0P_' RESET_B

$(XSTATE_DIR)/bad.log: $(XSTATE_DIR)/bad.v

$(XSTATE_DIR)/%.log: FORCE
	$(call sim_need_files,$(filter-out +%,$(XSTATE_DESIGN_$*)))
	mkdir -p $(@D)
	$(SIM) $(SIM_DEFINES) $(SIM_LEVELS) $(XSTATE_DESIGN_$*) $(SIM_MODELS) $(XSTATE_TB) +period_ns=$(CLK_PERIOD_NS) \
	    +id=$(SIM_ID_$(TOP)) $(XSTATE_PLUSARGS) > $@ 2>&1 || echo "simulator exit $$?" >> $@

check-xstate: $(XSTATE_RUNS:%=$(XSTATE_DIR)/%.log) $(XSTATE_DIR)/bad.log
	@echo "netlists $(SIM_SYNTH_NETLIST_TOP) $(SIM_SYNTH_NETLIST_LANE) $(SIM_NETLISTS)"
	@status=0; \
	for run in $(XSTATE_RUNS); do \
	    log=$(XSTATE_DIR)/$$run.log; \
	    sed -n "s/^xstate_unknown_outputs /xstate_unknown_outputs_$$run /p" $$log; \
	    if ! $(call sim_passed,$$log,XCHECK); then \
	        grep -e '^ERROR' -e '^XCHECK FAIL' -e '^simulator exit' $$log; \
	        status=1; \
	    fi; \
	done; \
	$(call sim_caught,xstate_bad,$(XSTATE_DIR)/bad.log,XCHECK) || status=1; \
	exit $$status

check-xstate-bad: $(XSTATE_DIR)/bad.log
	@$(call sim_caught,xstate_bad,$<,XCHECK)

# SCAN SHIFT
SCAN_DIR := $(SIM_CHECK_DIR)/scan
SCAN_TB := tests/scan/scan_tb.sv
SCAN_DESIGN_layout = $(SIM_NETLISTS)
SCAN_DESIGN_bad = $(SCAN_DIR)/bad.v $(SIM_NETLIST_LANE)

# The bad copy holds the input of the top's chain 2 at 1, so a marker never enters it.
$(SCAN_DIR)/bad.v: FORCE
	$(call sim_need_files,$(SIM_NETLIST_TOP))
	mkdir -p $(@D)
	python3 tests/cases/tie_pin.py $(SIM_NETLIST_TOP) $@ "1'b1" --net 'scan_in[2]'

$(SCAN_DIR)/bad.log: $(SCAN_DIR)/bad.v

$(SCAN_DIR)/%.log: FORCE
	$(call sim_need_files,$(SCAN_DESIGN_$*))
	mkdir -p $(@D)
	$(SIM) $(SIM_DEFINES) $(SIM_LEVELS) $(SCAN_DESIGN_$*) $(SIM_MODELS) $(SCAN_TB) > $@ 2>&1 \
	    || echo "simulator exit $$?" >> $@

check-scan: $(SCAN_DIR)/layout.log $(SCAN_DIR)/bad.log
	@echo "netlists $(SIM_NETLISTS)"
	@status=0; \
	grep -e '^scan_chain_length' -e '^scan_flops' -e '^scan_chains_intact' $< || status=1; \
	if ! $(call sim_passed,$<,SCAN); then \
	    grep -e '^ERROR' -e '^SCAN FAIL' -e '^simulator exit' $<; \
	    status=1; \
	fi; \
	$(call sim_caught,scan_bad,$(SCAN_DIR)/bad.log,SCAN) || status=1; \
	exit $$status

check-scan-bad: $(SCAN_DIR)/bad.log
	@$(call sim_caught,scan_bad,$<,SCAN)

# PARTITION PORTS IN THE MASTER RESET
# The bench cannot reach into the design, so a watcher bound into every lane checks the
# partition's outputs in the bench's reset runs, from R2 through the cycle that starts at E3.
RESET_PORTS_DIR := $(SIM_CHECK_DIR)/reset_ports
RESET_PORTS_WATCH := tests/reset_ports/reset_ports_pkg.sv tests/reset_ports/reset_ports_lane.sv \
    tests/reset_ports/reset_ports_watch.sv
RESET_PORTS_BENCH := $(SIM_BENCH_FILES)
RESET_PORTS_DESIGN_good = $(SIM_RTL)
RESET_PORTS_DESIGN_bad = $(addprefix $(RESET_PORTS_DIR)/bad/,$(SIM_RTL))
RESET_PORTS_INCLUDES_good = $(SIM_RTL_INCLUDES)
RESET_PORTS_INCLUDES_bad = $(subst +incdir+,+incdir+$(RESET_PORTS_DIR)/bad/,$(SIM_RTL_INCLUDES))

# The bad copy of the RTL loses the reset of the lanes' sts_tap, which shows only in the cycle
# that starts at R2.
$(RESET_PORTS_DIR)/bad/patched: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < tests/cases/reset_ports_bad/lane_output.patch
	touch $@

$(RESET_PORTS_DIR)/bad/runs.log: $(RESET_PORTS_DIR)/bad/patched

# Every run of the design's bench list whose test starts with reset_ gets a log of its own,
# named as sign-off names the run, and runs.log holds them all.
$(RESET_PORTS_DIR)/%/runs.log: FORCE
	$(call sim_need_files,$(RESET_PORTS_DESIGN_$*) $(RESET_PORTS_BENCH) $(RESET_PORTS_WATCH))
	mkdir -p $(@D)
	rm -f $(@D)/*.log $@.new
	jq -r '.bench.plusargs[] | select(startswith("+test=reset_"))' $(SIM_DESIGN) | while read -r plusargs; do \
	    log=$(@D)/$$(echo "$$plusargs" | tr -d '+' | tr ' ' ',').log; \
	    $(SIM) $(SIM_DEFINES) $(SIM_LEVELS) $(SIM_BENCH_OPTIONS) $(RESET_PORTS_INCLUDES_$*) $(RESET_PORTS_DESIGN_$*) \
	        $(SIM_MODELS) $(RESET_PORTS_BENCH) $(RESET_PORTS_WATCH) $$plusargs +period_ns=$(SIM_BENCH_PERIOD_NS) \
	        > $$log 2>&1 || echo "simulator exit $$?" >> $$log; \
	    cat $$log >> $@.new; \
	done
	[ -s $@.new ] || { echo "the design's bench list has no reset run"; exit 1; }
	mv $@.new $@

# $(call reset_ports_verdicts,CASE): the watcher's verdict in each run of the case
reset_ports_verdicts = for log in $(RESET_PORTS_DIR)/$1/test=*.log; do \
    sed -n "s/^RESET_PORTS \(PASS\|FAIL\)/$1 $$(basename $$log .log) &/p" $$log; done

check-reset-ports: $(RESET_PORTS_DIR)/bad/runs.log $(RESET_PORTS_DIR)/good/runs.log
	@status=0; \
	$(call reset_ports_verdicts,bad); \
	$(call sim_caught,reset_ports_bad,$<,RESET_PORTS) || status=1; \
	$(call reset_ports_verdicts,good); \
	for log in $(RESET_PORTS_DIR)/good/test=*.log; do \
	    if ! $(call sim_passed,$$log,RESET_PORTS) || ! $(call sim_passed,$$log,BENCH); then \
	        echo "$$(basename $$log .log) failed:"; \
	        grep -m 8 -e '^RESET_PORTS ERROR' -e '^ERROR' -e '^BENCH FAIL' -e '^simulator exit' $$log || true; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

check-reset-ports-bad: $(RESET_PORTS_DIR)/bad/runs.log
	@$(call sim_caught,reset_ports_bad,$<,RESET_PORTS)

PROJECT_CHECK_TARGETS += check-power check-xstate check-scan check-reset-ports

.PHONY: check-power check-power-bad check-xstate check-xstate-bad check-scan check-scan-bad check-reset-ports \
    check-reset-ports-bad
