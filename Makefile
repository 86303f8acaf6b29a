SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth
MAKEFLAGS += --no-builtin-rules

SIGNOFF := signoff
BUILD := build

include tools/tools.mk

# KIT
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
STATS_RAM := sky130_sram_2kbyte_1rw1r_32x512_8
LINEBUF_RAM := sky130_sram_1kbyte_1rw1r_32x256_8

# The memories have a typical view only.
ram_lib = $(KIT)/sky130_sram_macros/lib/$1_TT_1p8V_25C.lib
ram_lef = $(KIT)/sky130_sram_macros/lef/$1.lef

# GRADE
# The core clock period lives in the constraints, and every run and check takes it from there.
GRADE := constraints/grade.tcl
CLK_PERIOD_NS := $(shell sed -n 's/^set clk_period \([0-9.]*\).*/\1/p' $(GRADE))

# PARTITION
RX_LANE_RTL := $(shell jq -r '.files[]' designs/rx_lane.json)
RX_LANE_INC := $(shell jq -r '.inc[]' designs/rx_lane.json)
RX_LANE_HEADERS := $(wildcard $(addsuffix /*.svh,$(RX_LANE_INC)))
RX_LANE_FUNC_SDC := constraints/rx_lane.func.sdc
RX_LANE_SHIFT_SDC := constraints/rx_lane.shift.sdc
RX_LANE_LIBS := $(CELL_LIB) $(call ram_lib,$(STATS_RAM))
RX_LANE_LEFS := $(CELL_LEF) $(call ram_lef,$(STATS_RAM))
RX_LANE_SYNTH_DIR := $(BUILD)/rx_lane/synth
RX_LANE_SYNTH_NETLIST := $(RX_LANE_SYNTH_DIR)/rx_lane.v

# TOP
NENE_RX_RTL := $(shell jq -r '.files[]' designs/nene_rx.json)
NENE_RX_INC := $(shell jq -r '.inc[]' designs/nene_rx.json)
NENE_RX_HEADERS := $(wildcard $(addsuffix /*.svh,$(NENE_RX_INC)))
NENE_RX_FUNC_SDC := constraints/nene_rx.func.sdc
NENE_RX_SHIFT_SDC := constraints/nene_rx.shift.sdc
NENE_RX_SYNTH_DIR := $(BUILD)/nene_rx/synth
NENE_RX_SYNTH_NETLIST := $(NENE_RX_SYNTH_DIR)/nene_rx.v

# PRODUCT
# PRODUCT=c8 takes the eight-class derivative's levels for the layout targets that the
# rest of the build names.
PRODUCT ?=
LANE := rx_lane$(PRODUCT:%=_%)
TOP := nene_rx$(PRODUCT:%=_%)

# EIGHT-CLASS DERIVATIVE
# The same RTL at 8 pattern classes a lane, whose statistics fit the line buffers' macro.
# Its levels keep the ports and instance names of the 16-class ones. The top shares the
# 16-class constraints, and the partition has a budget set of its own.
STATS_RAM_C8 := $(LINEBUF_RAM)
RX_LANE_C8_RTL := $(shell jq -r '.files[]' designs/rx_lane_c8.json)
RX_LANE_C8_INC := $(shell jq -r '.inc[]' designs/rx_lane_c8.json)
RX_LANE_C8_HEADERS := $(wildcard $(addsuffix /*.svh,$(RX_LANE_C8_INC)))
RX_LANE_C8_LIBS := $(CELL_LIB) $(call ram_lib,$(STATS_RAM_C8))
RX_LANE_C8_LEFS := $(CELL_LEF) $(call ram_lef,$(STATS_RAM_C8))
RX_LANE_C8_FUNC_SDC := constraints/rx_lane_c8.func.sdc
RX_LANE_C8_SYNTH_DIR := $(BUILD)/rx_lane_c8/synth
RX_LANE_C8_SYNTH_NETLIST := $(RX_LANE_C8_SYNTH_DIR)/rx_lane_c8.v
NENE_RX_C8_RTL := $(shell jq -r '.files[]' designs/nene_rx_c8.json)
NENE_RX_C8_INC := $(shell jq -r '.inc[]' designs/nene_rx_c8.json)
NENE_RX_C8_HEADERS := $(wildcard $(addsuffix /*.svh,$(NENE_RX_C8_INC)))
NENE_RX_C8_SYNTH_DIR := $(BUILD)/nene_rx_c8/synth
NENE_RX_C8_SYNTH_NETLIST := $(NENE_RX_C8_SYNTH_DIR)/nene_rx_c8.v

# LAYOUT
# The layout include names the placed netlist and DEF, the hardened partition's views and
# its own targets. Where it names none, the synthesis netlist stands in.
NETLIST_rx_lane := $(RX_LANE_SYNTH_NETLIST)
NETLIST_nene_rx := $(NENE_RX_SYNTH_NETLIST)
SDC_rx_lane := $(RX_LANE_FUNC_SDC)
SDC_nene_rx := $(NENE_RX_FUNC_SDC)
SDC_rx_lane_c8 := $(RX_LANE_C8_FUNC_SDC)

# Both products share the shift constraints of each kind of level.
SHIFT_SDC_rx_lane := $(RX_LANE_SHIFT_SDC)
SHIFT_SDC_rx_lane_c8 := $(RX_LANE_SHIFT_SDC)
SHIFT_SDC_nene_rx := $(NENE_RX_SHIFT_SDC)
SHIFT_SDC_nene_rx_c8 := $(NENE_RX_SHIFT_SDC)

-include flow/flow.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/handoff.mk

RX_LANE_PLACED_NETLIST ?= $(RX_LANE_SYNTH_NETLIST)
RX_LANE_EARLY_DESIGN ?= $(RX_LANE_SYNTH_NETLIST)
NENE_RX_EARLY_DESIGN ?= $(NENE_RX_SYNTH_NETLIST)
RX_LANE_C8_EARLY_DESIGN ?= $(RX_LANE_C8_SYNTH_NETLIST)
NENE_RX_C8_EARLY_DESIGN ?= $(NENE_RX_C8_SYNTH_NETLIST)
FLOW_TARGETS ?= clock-rx_lane abstract-rx_lane clock-nene_rx
PROJECT_CHECK_TARGETS ?=

# The partition is a black box at the top until its Liberty and LEF come from the layout.
# Sign-off of the top reads every corner's view that its configuration names.
RX_LANE_LIB ?=
RX_LANE_LEF ?=
NENE_RX_LIBS := $(CELL_LIB) $(call ram_lib,$(LINEBUF_RAM)) $(RX_LANE_LIB)
NENE_RX_LEFS := $(CELL_LEF) $(call ram_lef,$(LINEBUF_RAM)) $(RX_LANE_LEF)

# The derivative's top reads its own partition's views in the same way.
RX_LANE_C8_LIB ?=
RX_LANE_C8_LEF ?=
NENE_RX_C8_LIBS := $(CELL_LIB) $(call ram_lib,$(LINEBUF_RAM)) $(RX_LANE_C8_LIB)
NENE_RX_C8_LEFS := $(CELL_LEF) $(call ram_lef,$(LINEBUF_RAM)) $(RX_LANE_C8_LEF)

# CONTENT STAMPS
# $(call content_stamp,STAMP,FILES,SETTINGS): the stamp holds a digest of the files and the
# settings, and is rewritten only when that digest changes. A stage that depends on its stamp
# is then redone when the content of its inputs changes, whatever their dates. Files that
# other rules build are made first.
define content_stamp
$1: $2 FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $2; echo '$3'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@ changed"; fi
endef

FORCE:

# SYNTHESIS
RX_LANE_SYNTH_INPUTS := designs/rx_lane.json $(RX_LANE_RTL) $(RX_LANE_HEADERS) $(RX_LANE_FUNC_SDC) $(GRADE) $(RX_LANE_LIBS) \
    $(TECH_LEF) $(RX_LANE_LEFS) tools/synth.tcl
NENE_RX_SYNTH_INPUTS := designs/nene_rx.json $(NENE_RX_RTL) $(NENE_RX_HEADERS) $(NENE_RX_FUNC_SDC) $(GRADE) $(NENE_RX_LIBS) \
    $(TECH_LEF) $(NENE_RX_LEFS) tools/synth.tcl
RX_LANE_C8_SYNTH_INPUTS := designs/rx_lane_c8.json $(RX_LANE_C8_RTL) $(RX_LANE_C8_HEADERS) $(RX_LANE_C8_FUNC_SDC) $(GRADE) $(RX_LANE_C8_LIBS) \
    $(TECH_LEF) $(RX_LANE_C8_LEFS) tools/synth.tcl
NENE_RX_C8_SYNTH_INPUTS := designs/nene_rx_c8.json $(NENE_RX_C8_RTL) $(NENE_RX_C8_HEADERS) $(NENE_RX_FUNC_SDC) $(GRADE) $(NENE_RX_C8_LIBS) \
    $(TECH_LEF) $(NENE_RX_C8_LEFS) tools/synth.tcl

$(eval $(call content_stamp,$(RX_LANE_SYNTH_DIR)/inputs.sha256,$(RX_LANE_SYNTH_INPUTS),rx_lane))
$(eval $(call content_stamp,$(NENE_RX_SYNTH_DIR)/inputs.sha256,$(NENE_RX_SYNTH_INPUTS),nene_rx blackbox rx_lane))
$(eval $(call content_stamp,$(RX_LANE_C8_SYNTH_DIR)/inputs.sha256,$(RX_LANE_C8_SYNTH_INPUTS),rx_lane_c8))
$(eval $(call content_stamp,$(NENE_RX_C8_SYNTH_DIR)/inputs.sha256,$(NENE_RX_C8_SYNTH_INPUTS),nene_rx_c8 blackbox rx_lane_c8))

$(RX_LANE_SYNTH_NETLIST): $(RX_LANE_SYNTH_DIR)/inputs.sha256
	$(call synth_run,rx_lane,$(RX_LANE_RTL),$(RX_LANE_FUNC_SDC),$(RX_LANE_LIBS),$(TECH_LEF),$(RX_LANE_LEFS),,$(RX_LANE_SYNTH_DIR),$(RX_LANE_INC))

$(NENE_RX_SYNTH_NETLIST): $(NENE_RX_SYNTH_DIR)/inputs.sha256
	$(call synth_run,nene_rx,$(NENE_RX_RTL),$(NENE_RX_FUNC_SDC),$(NENE_RX_LIBS),$(TECH_LEF),$(NENE_RX_LEFS),rx_lane,$(NENE_RX_SYNTH_DIR),$(NENE_RX_INC))

$(RX_LANE_C8_SYNTH_NETLIST): $(RX_LANE_C8_SYNTH_DIR)/inputs.sha256
	$(call synth_run,rx_lane_c8,$(RX_LANE_C8_RTL),$(RX_LANE_C8_FUNC_SDC),$(RX_LANE_C8_LIBS),$(TECH_LEF),$(RX_LANE_C8_LEFS),,$(RX_LANE_C8_SYNTH_DIR),$(RX_LANE_C8_INC))

$(NENE_RX_C8_SYNTH_NETLIST): $(NENE_RX_C8_SYNTH_DIR)/inputs.sha256
	$(call synth_run,nene_rx_c8,$(NENE_RX_C8_RTL),$(NENE_RX_FUNC_SDC),$(NENE_RX_C8_LIBS),$(TECH_LEF),$(NENE_RX_C8_LEFS),rx_lane_c8,$(NENE_RX_C8_SYNTH_DIR),$(NENE_RX_C8_INC))

synth-rx_lane: $(RX_LANE_SYNTH_NETLIST)
synth-nene_rx: $(NENE_RX_SYNTH_NETLIST)
synth-rx_lane_c8: $(RX_LANE_C8_SYNTH_NETLIST)
synth-nene_rx_c8: $(NENE_RX_C8_SYNTH_NETLIST)
synth: synth-rx_lane synth-nene_rx synth-rx_lane_c8 synth-nene_rx_c8

# EQUIVALENCE
RX_LANE_EQ_DIR := $(BUILD)/eq/rx_lane
NENE_RX_EQ_DIR := $(BUILD)/eq/nene_rx
EQ_INPUTS := tools/eq_job.yaml tools/drop_ports.py

$(eval $(call content_stamp,$(RX_LANE_EQ_DIR)/inputs.sha256,$(RX_LANE_RTL) $(RX_LANE_HEADERS) $(RX_LANE_PLACED_NETLIST) $(RX_LANE_SYNTH_NETLIST) $(RX_LANE_LIBS) $(EQ_INPUTS),rx_lane $(RX_LANE_PLACED_NETLIST)))
$(eval $(call content_stamp,$(NENE_RX_EQ_DIR)/inputs.sha256,$(NENE_RX_RTL) $(NENE_RX_HEADERS) $(NENE_RX_SYNTH_NETLIST) $(NENE_RX_LIBS) $(EQ_INPUTS),nene_rx blackbox rx_lane))

$(RX_LANE_EQ_DIR)/passed: $(RX_LANE_EQ_DIR)/inputs.sha256
	$(call eq_run,rx_lane,$(RX_LANE_RTL),$(RX_LANE_PLACED_NETLIST),$(RX_LANE_SYNTH_DIR)/stages,$(RX_LANE_LIBS),,$(RX_LANE_EQ_DIR),$(RX_LANE_INC))

$(NENE_RX_EQ_DIR)/passed: $(NENE_RX_EQ_DIR)/inputs.sha256
	$(call eq_run,nene_rx,$(NENE_RX_RTL),$(NENE_RX_SYNTH_NETLIST),$(NENE_RX_SYNTH_DIR)/stages,$(NENE_RX_LIBS),rx_lane,$(NENE_RX_EQ_DIR),$(NENE_RX_INC))

eq-rx_lane: $(RX_LANE_EQ_DIR)/passed
eq-nene_rx: $(NENE_RX_EQ_DIR)/passed

# SIGN-OFF RUNS
bench:
	$(SIGNOFF) run signoff/$(LANE).toml -j $(THREADS) --only design,bench --out $(BUILD)/bench/$(LANE)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --only design,bench --out $(BUILD)/bench/$(TOP)

SIGNOFF_LEVELS := rx_lane nene_rx rx_lane_c8 nene_rx_c8

$(addprefix sources-,$(SIGNOFF_LEVELS)): sources-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/$*

# A partition's early run reads its placed DEF, and a top's its synthesized
# netlist with the partition's views from the layout.
partition_views = $(foreach corner,slow typical fast,$(BUILD)/$1/$1_$(corner).lib) $(BUILD)/$1/$1.lef
EARLY_DESIGN_rx_lane := $(RX_LANE_EARLY_DESIGN)
EARLY_DESIGN_nene_rx := $(NENE_RX_EARLY_DESIGN)
EARLY_DESIGN_rx_lane_c8 := $(RX_LANE_C8_EARLY_DESIGN)
EARLY_DESIGN_nene_rx_c8 := $(NENE_RX_C8_EARLY_DESIGN)
early-rx_lane: $(EARLY_DESIGN_rx_lane)
early-nene_rx: $(EARLY_DESIGN_nene_rx) $(call partition_views,rx_lane)
early-rx_lane_c8: $(EARLY_DESIGN_rx_lane_c8)
early-nene_rx_c8: $(EARLY_DESIGN_nene_rx_c8) $(call partition_views,rx_lane_c8)

$(addprefix early-,$(SIGNOFF_LEVELS)): early-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(EARLY_DESIGN_$*) --out $(BUILD)/ci/$*.early

# PRODUCTS
# PRODUCT selects the levels that the flow, check and sign-off targets take:
# none for the 16-class product, c8 for the eight-class derivative. Each
# project check, and each floorplan check at placement, also has a target of
# the derivative's own, named with -c8.
.PHONY: check-floorplan-top
check-floorplan-top: check-floorplan-$(TOP)-ci

PRODUCT_TARGETS := $(PROJECT_CHECK_TARGETS) check-floorplan check-floorplan-top

$(addsuffix -c8,$(PRODUCT_TARGETS)):
	$(MAKE) --no-print-directory $(@:-c8=) PRODUCT=c8

# Every level and every project check runs even after one has failed, and the
# target fails at the end. SIGNOFF_FLAGS passes options to both runs, and
# SIGNOFF_JOBS sets their cores apart from the THREADS of synthesis and layout,
# whose results depend on the count.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

# A project check that fails counts as open, as sign-off's own items do,
# when signoff/pending lists its key; it still runs. The key is the check's
# target, which for the derivative is the one named with -c8.
PENDING := signoff/pending
pending_key = grep -q "^$1[[:space:]]" $(PENDING) 2> /dev/null

# Each product in a make of its own, so that one that fails leaves the other
# to run
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-product PRODUCT= || status=1; \
	$(MAKE) --no-print-directory signoff-product PRODUCT=c8 || status=1; \
	exit $$status

# The product that PRODUCT selects: its layouts, then both sign-off runs and
# every project check, a failing check counting as open when its key is
# pending
signoff-product:
	$(MAKE) $(FLOW_TARGETS)
	status=0; \
	$(SIGNOFF) run signoff/$(LANE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-$(LANE) || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-$(TOP) || status=1; \
	for check in $(PROJECT_CHECK_TARGETS); do \
	    key=$$check$(PRODUCT:%=-%); \
	    if $(MAKE) --no-print-directory $$check; then echo "check $$key: PASS"; \
	    elif $(call pending_key,$$key); then echo "check $$key: OPEN, listed in $(PENDING)"; \
	    else echo "check $$key: FAIL"; status=1; fi; \
	done; \
	exit $$status

# CI
# Every step runs even after one has failed, so a landing shows all that is
# broken at once. The sign-off runs of the sources (bench, coverage and
# mutants) take longest and need nothing that the other steps build, so they
# run beside them, each on cores of its own, and are reported at the end.
# Each of those runs is bound by its simulator builds, which are serial, so
# five jobs a run leave no build waiting for a slot although the four runs
# seldom keep more than six cores busy together.
# Steps that name no product are the 16-class product's, and those named
# with -c8 the derivative's.
CI_STEPS := tools-check check-grade check-grade-c8 synth-rx_lane synth-nene_rx synth-rx_lane_c8 synth-nene_rx_c8 \
    check-axi-reset check-axi-reset-c8 place-rx_lane-ci eq-rx_lane early-rx_lane early-nene_rx check-floorplan \
    check-floorplan-top place-rx_lane_c8-ci early-rx_lane_c8 early-nene_rx_c8 check-floorplan-c8 check-floorplan-top-c8
CI_BESIDE_STEPS := sources-rx_lane sources-nene_rx sources-rx_lane_c8 sources-nene_rx_c8
CI_BESIDE_JOBS ?= 5
CI_LOG_DIR := $(BUILD)/ci/logs

ci:
	@mkdir -p $(CI_LOG_DIR); \
	for step in $(CI_BESIDE_STEPS); do \
	    rm -f $(CI_LOG_DIR)/$$step.status; \
	    { $(MAKE) --no-print-directory $$step PRODUCT= THREADS=$(CI_BESIDE_JOBS) > $(CI_LOG_DIR)/$$step.log 2>&1; \
	      echo $$? > $(CI_LOG_DIR)/$$step.status; } & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step PRODUCT=; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	wait; \
	for step in $(CI_BESIDE_STEPS); do \
	    echo "ci: $$step"; \
	    cat $(CI_LOG_DIR)/$$step.log; \
	    if [ "$$(cat $(CI_LOG_DIR)/$$step.status 2> /dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: synth synth-rx_lane synth-nene_rx synth-rx_lane_c8 synth-nene_rx_c8 eq-rx_lane eq-nene_rx bench \
    $(addprefix sources-,$(SIGNOFF_LEVELS)) $(addprefix early-,$(SIGNOFF_LEVELS)) signoff signoff-product ci FORCE \
    $(addsuffix -c8,$(PRODUCT_TARGETS))
