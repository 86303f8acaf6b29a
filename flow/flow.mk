PNR_THREADS ?= $(or $(THREADS),4)
ECO_FROM ?= 3_clock
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit
EXTRACTOR ?= openroad -no_init -no_splash -exit
GDS_MERGER ?= klayout -zz -r

# LEVELS
# Each level has its own setup file, flow/LEVEL/setup.tcl, and runs the stage
# scripts of its kind, flow/partition or flow/top. A level without a netlist
# of its own named by the Makefile takes its synthesis netlist. The
# eight-class levels have the clocks, modes and ports of the 16-class ones,
# and their constraints too.
PARTITION_LEVELS := rx_lane rx_lane_c8
TOP_LEVELS := nene_rx nene_rx_c8

$(foreach level,$(PARTITION_LEVELS) $(TOP_LEVELS),$(eval NETLIST_$(level) ?= build/$(level)/synth/$(level).v))
SDC_rx_lane ?= constraints/rx_lane.func.sdc
SDC_nene_rx ?= constraints/nene_rx.func.sdc
SDC_rx_lane_c8 ?= $(SDC_rx_lane)
SDC_nene_rx_c8 ?= $(SDC_nene_rx)

FLOW_LIB := $(wildcard flow/lib/*.tcl)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB_DIR := $(SRAM_DIR)/lib
LANE_CORNERS := slow typical fast

KIT_VIEWS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(PLATFORM_DIR)/setRC.tcl \
    $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
    $(foreach rc,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)

# $(call setup_value,LEVEL,NAMES): values that the level's setup file sets
# $(call setup_files,LEVEL): the setup file and the setup files that it sources
setup_value = $(shell tclsh flow/setup_value.tcl flow/$1/setup.tcl $2)
setup_files = flow/$1/setup.tcl $(shell sed -n 's|^source \(flow/[a-z0-9_]*/setup\.tcl\)$$|\1|p' flow/$1/setup.tcl)

# $(1) level, $(2) script, $(3) stage or log name, $(4) extra environment,
# $(5) tool when not the place-and-route tool
define flow_run
	mkdir -p build/$(1)/logs
	STAGE=$(3) THREADS=$(PNR_THREADS) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SETUP=flow/$(1)/setup.tcl \
	    EXTRACTOR="$(EXTRACTOR)" $(4) $(or $(5),$(PNR)) $(2) > build/$(1)/logs/$(3).log 2>&1 \
	    || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }
endef

# $(1) level, $(2) database, $(3) settings, $(4) log name, $(5) extra environment
floorplan_check = STAGE=check NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) DB=$(2) SETUP=$(3) $(5) \
    $(PNR) scripts/check_floorplan.tcl > build/$(1)/logs/$(4).log 2>&1

# SRAM VIEWS
# Run-time copies of the SRAM views. The Liberty copy drops the 0.04 ns slew
# limit on the address and mask pins, which no cell of the kit meets. The
# kit's LEF states no gate area, so antenna checks and repair would take every
# net into the macro as ending in nothing. The LEF copy gives each input pin
# without one the gate area of a small cell input, and the top's copy of a
# partition abstract does the same.
define add_gate_area
	mkdir -p $(@D)
	awk '/^ *PIN /{pin = 1; input = 0; area = 0} \
	    pin && /DIRECTION INPUT/{input = 1} \
	    pin && /ANTENNAGATEAREA/{area = 1} \
	    pin && /^ *PORT/{if (input && !area) {match($$0, /^ */); \
	        print substr($$0, 1, RLENGTH) "ANTENNAGATEAREA 0.06 ;"}; pin = 0} \
	    {print}' $< > $@
endef

# $(1) level, $(2) SRAM master
define sram_views
build/$(1)/lib/$(2)_TT_1p8V_25C.lib: $(SRAM_LIB_DIR)/$(2)_TT_1p8V_25C.lib
	mkdir -p $$(@D)
	sed '/max_transition *: *0\.04 *;/d' $$< > $$@

build/$(1)/lef/$(2).lef: $(SRAM_DIR)/lef/$(2).lef
	$$(add_gate_area)
endef

# STAGE STAMPS
# A stage depends on its stamp, which holds the digests of the stage's inputs
# and is rewritten only when they change, so a stage is redone when the content
# of its inputs changes, whatever their dates. Inputs that other rules build are
# made first. Every stage reads the constraints, the views, the shared procs and
# the level's settings.
define flow_stamps
STAGE_INPUTS_$(1) := $(SDC_$(1)) constraints/grade.tcl $$(VIEWS_$(1)) $(KIT_VIEWS) $(FLOW_LIB) \
    $(call setup_files,$(1))

build/$(1)/stamps/%.sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@ changed"; fi
endef

# $(1) level, $(2) kind: partition or top
define flow_block
$(call flow_views_$(2),$(1))
$(call flow_stamps,$(1))

build/$(1)/stamps/1_floorplan.sha256: $(NETLIST_$(1)) $$(STAGE_INPUTS_$(1)) flow/$(2)/floorplan.tcl \
    flow/$(2)/power.tcl
build/$(1)/1_floorplan.odb: build/$(1)/stamps/1_floorplan.sha256
	$$(call flow_run,$(1),flow/$(2)/floorplan.tcl,1_floorplan)

build/$(1)/stamps/2_1_place_global.sha256: build/$(1)/1_floorplan.odb $$(STAGE_INPUTS_$(1)) flow/$(2)/place.tcl
build/$(1)/2_1_place_global.odb: build/$(1)/stamps/2_1_place_global.sha256
	$$(call flow_run,$(1),flow/$(2)/place.tcl,2_1_place_global)

build/$(1)/stamps/2_2_scan.sha256: build/$(1)/2_1_place_global.odb $$(STAGE_INPUTS_$(1)) flow/$(2)/place.tcl
build/$(1)/2_2_scan.odb: build/$(1)/stamps/2_2_scan.sha256
	$$(call flow_run,$(1),flow/$(2)/place.tcl,2_2_scan)

build/$(1)/stamps/2_3_place_detail.sha256: build/$(1)/2_2_scan.odb $$(STAGE_INPUTS_$(1)) flow/$(2)/place.tcl
build/$(1)/2_3_place_detail.odb: build/$(1)/stamps/2_3_place_detail.sha256
	$$(call flow_run,$(1),flow/$(2)/place.tcl,2_3_place_detail)

build/$(1)/2_3_place_detail.v build/$(1)/2_3_place_detail.def: build/$(1)/2_3_place_detail.odb

build/$(1)/stamps/3_clock.sha256: build/$(1)/2_3_place_detail.odb $$(STAGE_INPUTS_$(1)) flow/$(2)/clock.tcl
build/$(1)/3_clock.odb: build/$(1)/stamps/3_clock.sha256
	$$(call flow_run,$(1),flow/$(2)/clock.tcl,3_clock)

# An edit script, ECO_EDITS, on a saved stage, ECO_FROM, legalized into eco.odb
eco-$(1):
	$$(if $$(ECO_EDITS),,$$(error ECO_EDITS must name the edit script))
	$$(call flow_run,$(1),flow/$(2)/eco.tcl,eco,ECO_FROM=$$(ECO_FROM) ECO_EDITS=$$(ECO_EDITS))

build/$(1)/stamps/report_placement.sha256: build/$(1)/2_3_place_detail.odb $$(STAGE_INPUTS_$(1)) \
    scripts/report_placement.tcl
build/$(1)/reports/setup_slow.rpt: build/$(1)/stamps/report_placement.sha256
	$$(call flow_run,$(1),scripts/report_placement.tcl,report_placement)

build/$(1)/stamps/picture.sha256: build/$(1)/2_3_place_detail.def $$(STAGE_INPUTS_$(1)) scripts/picture.tcl
build/$(1)/$(1).png: build/$(1)/stamps/picture.sha256
	$$(call flow_run,$(1),scripts/picture.tcl,picture, \
	    DEF=build/$(1)/2_3_place_detail.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen,$(LAYOUT_VIEWER))

.PHONY: floorplan-$(1) place-$(1) place-$(1)-ci clock-$(1) eco-$(1) report-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/1_floorplan.odb
place-$(1): build/$(1)/2_3_place_detail.odb
place-$(1)-ci: build/$(1)/2_2_scan.odb
clock-$(1): build/$(1)/3_clock.odb
report-$(1): build/$(1)/reports/setup_slow.rpt
picture-$(1): build/$(1)/$(1).png

check-floorplan-$(1): build/$(1)/2_3_place_detail.odb
	$$(call floorplan_check,$(1),$$<,flow/$(1)/setup.tcl,check_floorplan) \
	    || { grep -E '^FAIL|failed' build/$(1)/logs/check_floorplan.log; exit 1; }
	grep -E 'items' build/$(1)/logs/check_floorplan.log

# CI checks the scan-stitched placement once a copy broken on purpose has
# failed on every fault planted in it. The spares are checked on the first
# legal placement, because global placement may leave a register over the
# statistics macro, far from any free site, until legalization moves it out.
.PHONY: check-floorplan-$(1)-ci
check-floorplan-$(1)-ci: build/$(1)/2_2_scan.odb build/$(1)/2_3_place_detail.odb check-floorplan-$(1)-bad
	$$(call floorplan_check,$(1),$$<,flow/$(1)/setup.tcl,check_floorplan_ci) \
	    || { grep -E '^FAIL|failed' build/$(1)/logs/check_floorplan_ci.log; exit 1; }
	grep -E 'items' build/$(1)/logs/check_floorplan_ci.log
	@mkdir -p $$(CHECK_DIR)
	@$$(call check_session,check_spares,spares_ci_$(1),$$(call spare_inputs,$(1),build/$(1)/2_3_place_detail.odb))

$(call flow_route,$(1),$(2))
$(call flow_$(2),$(1))
endef

# Routing, fill and the merged GDS
define flow_route
build/$(1)/stamps/4_1_global_route.sha256: build/$(1)/3_clock.odb $$(STAGE_INPUTS_$(1)) flow/$(2)/route.tcl
build/$(1)/4_1_global_route.odb: build/$(1)/stamps/4_1_global_route.sha256
	$$(call flow_run,$(1),flow/$(2)/route.tcl,4_1_global_route)

build/$(1)/stamps/4_2_detail_route.sha256: build/$(1)/4_1_global_route.odb $$(STAGE_INPUTS_$(1)) \
    flow/$(2)/route.tcl
build/$(1)/4_2_detail_route.odb: build/$(1)/stamps/4_2_detail_route.sha256
	$$(call flow_run,$(1),flow/$(2)/route.tcl,4_2_detail_route)

build/$(1)/stamps/final.sha256: build/$(1)/4_2_detail_route.odb $$(STAGE_INPUTS_$(1)) flow/$(2)/finish.tcl
build/$(1)/final.odb: build/$(1)/stamps/final.sha256
	$$(call flow_run,$(1),flow/$(2)/finish.tcl,final)

build/$(1)/final.v build/$(1)/final.def: build/$(1)/final.odb

build/$(1)/stamps/report_route.sha256: build/$(1)/final.odb $$(STAGE_INPUTS_$(1)) scripts/report_route.tcl
build/$(1)/reports/final_setup_slow.rpt: build/$(1)/stamps/report_route.sha256
	$$(call flow_run,$(1),scripts/report_route.tcl,report_route)

build/$(1)/stamps/final_picture.sha256: build/$(1)/final.def $$(STAGE_INPUTS_$(1)) scripts/picture.tcl
build/$(1)/$(1)_final.png: build/$(1)/stamps/final_picture.sha256
	$$(call flow_run,$(1),scripts/picture.tcl,final_picture, \
	    DEF=build/$(1)/final.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen,$(LAYOUT_VIEWER))

build/$(1)/stamps/gds.sha256: build/$(1)/final.def $$(STAGE_INPUTS_$(1)) scripts/merge_gds.py \
    $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $$(GDS_MACROS_$(1))
build/$(1)/final.gds: build/$(1)/stamps/gds.sha256
	$$(call flow_run,$(1),scripts/merge_gds.py,gds,DEF=build/$(1)/final.def GDS=$$@ \
	    LYT=$(PLATFORM_DIR)/sky130hd.lyt \
	    LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $$(LEF_MACROS_$(1))" \
	    CELL_GDS="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $$(GDS_MACROS_$(1))",$(GDS_MERGER))

.PHONY: route-$(1) final-$(1) report-route-$(1) picture-final-$(1) gds-$(1)
route-$(1): build/$(1)/4_2_detail_route.odb
final-$(1): build/$(1)/final.odb
report-route-$(1): build/$(1)/reports/final_setup_slow.rpt
picture-final-$(1): build/$(1)/$(1)_final.png
gds-$(1): build/$(1)/final.gds
endef

include flow/partition.mk flow/top.mk

$(foreach level,$(PARTITION_LEVELS),$(eval $(call flow_block,$(level),partition)))
$(foreach level,$(TOP_LEVELS),$(eval $(call flow_block,$(level),top)))

# HAND-OVER
# What the rest of the build takes from the layout. LANE and TOP select the
# product's layout targets, while the views named RX_LANE_ stay the 16-class
# partition's.
RX_LANE_PLACED_NETLIST := build/rx_lane/2_3_place_detail.v
RX_LANE_EARLY_DESIGN := build/rx_lane/2_3_place_detail.def
RX_LANE_LIB := build/rx_lane/rx_lane_slow.lib
RX_LANE_LEF := build/rx_lane/rx_lane.lef
RX_LANE_C8_EARLY_DESIGN := build/rx_lane_c8/2_3_place_detail.def
RX_LANE_C8_LIB := build/rx_lane_c8/rx_lane_c8_slow.lib
RX_LANE_C8_LEF := build/rx_lane_c8/rx_lane_c8.lef
FLOW_TARGETS := gds-$(LANE) abstract-$(LANE) gds-$(TOP) report-clock-$(TOP)

# CI
# The partition's check at placement, after its broken copy and the spare
# check's broken copy have failed as they must
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: check-floorplan-$(LANE)-ci check-spares-bad
check-floorplan-bad: check-floorplan-$(LANE)-bad
