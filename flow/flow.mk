PNR_THREADS ?= $(or $(THREADS),4)
ECO_FROM ?= 3_clock
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit
EXTRACTOR ?= openroad -no_init -no_splash -exit
GDS_MERGER ?= klayout -zz -r

NETLIST_rx_lane ?= build/rx_lane/synth/rx_lane.v
NETLIST_nene_rx ?= build/nene_rx/synth/nene_rx.v
SDC_rx_lane ?= constraints/rx_lane.func.sdc
SDC_nene_rx ?= constraints/nene_rx.func.sdc

FLOW_LIB := $(wildcard flow/lib/*.tcl)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB_DIR := $(SRAM_DIR)/lib
STATS_LIB := build/rx_lane/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
STATS_LEF := build/rx_lane/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
LINEBUF_LIB := build/nene_rx/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
LANE_CORNERS := slow typical fast
LANE_VIEWS := build/rx_lane/rx_lane.lef \
    $(foreach corner,$(LANE_CORNERS),build/rx_lane/rx_lane_$(corner).lib)

KIT_VIEWS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(PLATFORM_DIR)/setRC.tcl \
    $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
    $(foreach rc,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)

VIEWS_rx_lane := $(STATS_LIB) $(STATS_LEF)
VIEWS_nene_rx := $(LINEBUF_LIB) build/rx_lane/rx_lane.lef build/rx_lane/rx_lane_slow.lib \
    build/rx_lane/rx_lane_fast.lib

# What the rest of the build takes from the layout
RX_LANE_PLACED_NETLIST := build/rx_lane/2_3_place_detail.v
RX_LANE_EARLY_DESIGN := build/rx_lane/2_3_place_detail.def
RX_LANE_LIB := build/rx_lane/rx_lane_slow.lib
RX_LANE_LEF := build/rx_lane/rx_lane.lef
RX_LANE_CI_PLACE_TARGET := place-rx_lane-ci
FLOORPLAN_CHECK_TARGET := check-floorplan check-floorplan-nene_rx-ci
FLOW_TARGETS := gds-rx_lane abstract-rx_lane gds-nene_rx report-clock-nene_rx

# Run-time copies of the SRAM views without their 0.04 ns slew limit on the
# address and mask pins, which no cell of the kit meets.
$(STATS_LIB) $(LINEBUF_LIB):
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_LIB_DIR)/$(@F) > $@

# The kit's SRAM LEF states no gate area, so antenna checks and repair take
# every net into the macro as ending in nothing. The run-time copy gives each
# input pin the gate area of a small cell input.
$(STATS_LEF): $(SRAM_DIR)/lef/$(notdir $(STATS_LEF))
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# $(1) block, $(2) script, $(3) stage or log name, $(4) extra environment,
# $(5) tool when not the place-and-route tool
define flow_run
	mkdir -p build/$(1)/logs
	STAGE=$(3) THREADS=$(PNR_THREADS) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) EXTRACTOR="$(EXTRACTOR)" $(4) \
	    $(or $(5),$(PNR)) $(2) > build/$(1)/logs/$(3).log 2>&1 \
	    || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }
endef

# $(1) block, $(2) database, $(3) settings, $(4) log name
floorplan_check = STAGE=check NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) DB=$(2) SETUP=$(3) \
    $(PNR) scripts/check_floorplan.tcl > build/$(1)/logs/$(4).log 2>&1

# STAGE STAMPS
# A stage depends on its stamp, which holds the digests of the stage's inputs
# and is rewritten only when they change, so a stage is redone when the content
# of its inputs changes, whatever their dates. Inputs that other rules build are
# made first. Every stage reads the constraints, the views, the shared procs and
# the block's settings.
define flow_stamps
STAGE_INPUTS_$(1) := $(SDC_$(1)) constraints/grade.tcl $(VIEWS_$(1)) $(KIT_VIEWS) $(FLOW_LIB) flow/$(1)/setup.tcl

build/$(1)/stamps/%.sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@ changed"; fi
endef

define flow_block
$(call flow_stamps,$(1))

build/$(1)/stamps/1_floorplan.sha256: $(NETLIST_$(1)) $$(STAGE_INPUTS_$(1)) flow/$(1)/floorplan.tcl \
    flow/$(1)/power.tcl
build/$(1)/1_floorplan.odb: build/$(1)/stamps/1_floorplan.sha256
	$$(call flow_run,$(1),flow/$(1)/floorplan.tcl,1_floorplan)

build/$(1)/stamps/2_1_place_global.sha256: build/$(1)/1_floorplan.odb $$(STAGE_INPUTS_$(1)) flow/$(1)/place.tcl
build/$(1)/2_1_place_global.odb: build/$(1)/stamps/2_1_place_global.sha256
	$$(call flow_run,$(1),flow/$(1)/place.tcl,2_1_place_global)

build/$(1)/stamps/2_2_scan.sha256: build/$(1)/2_1_place_global.odb $$(STAGE_INPUTS_$(1)) flow/$(1)/place.tcl
build/$(1)/2_2_scan.odb: build/$(1)/stamps/2_2_scan.sha256
	$$(call flow_run,$(1),flow/$(1)/place.tcl,2_2_scan)

build/$(1)/stamps/2_3_place_detail.sha256: build/$(1)/2_2_scan.odb $$(STAGE_INPUTS_$(1)) flow/$(1)/place.tcl
build/$(1)/2_3_place_detail.odb: build/$(1)/stamps/2_3_place_detail.sha256
	$$(call flow_run,$(1),flow/$(1)/place.tcl,2_3_place_detail)

build/$(1)/2_3_place_detail.v build/$(1)/2_3_place_detail.def: build/$(1)/2_3_place_detail.odb

build/$(1)/stamps/3_clock.sha256: build/$(1)/2_3_place_detail.odb $$(STAGE_INPUTS_$(1)) flow/$(1)/clock.tcl
build/$(1)/3_clock.odb: build/$(1)/stamps/3_clock.sha256
	$$(call flow_run,$(1),flow/$(1)/clock.tcl,3_clock)

# An edit script, ECO_EDITS, on a saved stage, ECO_FROM, legalized into eco.odb
eco-$(1):
	$$(if $$(ECO_EDITS),,$$(error ECO_EDITS must name the edit script))
	$$(call flow_run,$(1),flow/$(1)/eco.tcl,eco,ECO_FROM=$$(ECO_FROM) ECO_EDITS=$$(ECO_EDITS))

build/$(1)/stamps/report_placement.sha256: build/$(1)/2_3_place_detail.odb $$(STAGE_INPUTS_$(1)) \
    scripts/report_placement.tcl
build/$(1)/reports/setup_slow.rpt: build/$(1)/stamps/report_placement.sha256
	$$(call flow_run,$(1),scripts/report_placement.tcl,report_placement,SETUP=flow/$(1)/setup.tcl)

build/$(1)/stamps/picture.sha256: build/$(1)/2_3_place_detail.def $$(STAGE_INPUTS_$(1)) scripts/picture.tcl
build/$(1)/$(1).png: build/$(1)/stamps/picture.sha256
	$$(call flow_run,$(1),scripts/picture.tcl,picture,SETUP=flow/$(1)/setup.tcl \
	    DEF=build/$(1)/2_3_place_detail.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen,$(LAYOUT_VIEWER))

.PHONY: floorplan-$(1) place-$(1) clock-$(1) eco-$(1) report-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/1_floorplan.odb
place-$(1): build/$(1)/2_3_place_detail.odb
clock-$(1): build/$(1)/3_clock.odb
report-$(1): build/$(1)/reports/setup_slow.rpt
picture-$(1): build/$(1)/$(1).png

check-floorplan-$(1): build/$(1)/2_3_place_detail.odb
	$$(call floorplan_check,$(1),$$<,flow/$(1)/setup.tcl,check_floorplan) \
	    || { grep -E '^FAIL|failed' build/$(1)/logs/check_floorplan.log; exit 1; }
	grep -E 'items' build/$(1)/logs/check_floorplan.log
endef

# Routing, fill and the merged GDS, for a block whose flow has route.tcl and finish.tcl
define flow_route
build/$(1)/stamps/4_1_global_route.sha256: build/$(1)/3_clock.odb $$(STAGE_INPUTS_$(1)) flow/$(1)/route.tcl
build/$(1)/4_1_global_route.odb: build/$(1)/stamps/4_1_global_route.sha256
	$$(call flow_run,$(1),flow/$(1)/route.tcl,4_1_global_route)

build/$(1)/stamps/4_2_detail_route.sha256: build/$(1)/4_1_global_route.odb $$(STAGE_INPUTS_$(1)) \
    flow/$(1)/route.tcl
build/$(1)/4_2_detail_route.odb: build/$(1)/stamps/4_2_detail_route.sha256
	$$(call flow_run,$(1),flow/$(1)/route.tcl,4_2_detail_route)

build/$(1)/stamps/final.sha256: build/$(1)/4_2_detail_route.odb $$(STAGE_INPUTS_$(1)) flow/$(1)/finish.tcl
build/$(1)/final.odb: build/$(1)/stamps/final.sha256
	$$(call flow_run,$(1),flow/$(1)/finish.tcl,final)

build/$(1)/final.v build/$(1)/final.def: build/$(1)/final.odb

build/$(1)/stamps/report_route.sha256: build/$(1)/final.odb $$(STAGE_INPUTS_$(1)) scripts/report_route.tcl
build/$(1)/reports/final_setup_slow.rpt: build/$(1)/stamps/report_route.sha256
	$$(call flow_run,$(1),scripts/report_route.tcl,report_route,SETUP=flow/$(1)/setup.tcl)

build/$(1)/stamps/final_picture.sha256: build/$(1)/final.def $$(STAGE_INPUTS_$(1)) scripts/picture.tcl
build/$(1)/$(1)_final.png: build/$(1)/stamps/final_picture.sha256
	$$(call flow_run,$(1),scripts/picture.tcl,final_picture,SETUP=flow/$(1)/setup.tcl \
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

LEF_MACROS_rx_lane := $(STATS_LEF)
GDS_MACROS_rx_lane := $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(foreach block,rx_lane nene_rx,$(eval $(call flow_block,$(block))))
$(eval $(call flow_route,rx_lane))

# PARTITION VIEWS
# One corner per session, since a view written with several corners loaded
# takes the slow clock-to-output at every corner.
build/rx_lane/stamps/abstract_lef.sha256: build/rx_lane/final.odb $(STAGE_INPUTS_rx_lane) flow/rx_lane/abstract.tcl
build/rx_lane/rx_lane.lef: build/rx_lane/stamps/abstract_lef.sha256
	$(call flow_run,rx_lane,flow/rx_lane/abstract.tcl,abstract_lef,VIEW=lef)

$(foreach corner,$(LANE_CORNERS),build/rx_lane/stamps/abstract_$(corner).sha256): \
    build/rx_lane/final.odb $(STAGE_INPUTS_rx_lane) flow/rx_lane/abstract.tcl
build/rx_lane/rx_lane_%.lib: build/rx_lane/stamps/abstract_%.sha256
	$(call flow_run,rx_lane,flow/rx_lane/abstract.tcl,abstract_$*,VIEW=$*)

.PHONY: abstract-rx_lane
abstract-rx_lane: $(LANE_VIEWS)

# CI
BAD_CASE := tests/cases/floorplan_bad

.PHONY: place-rx_lane-ci check-floorplan check-floorplan-bad
place-rx_lane-ci: build/rx_lane/2_2_scan.odb

check-floorplan: build/rx_lane/2_2_scan.odb check-floorplan-bad check-spares-bad
	$(call floorplan_check,rx_lane,$<,flow/rx_lane/setup.tcl,check_floorplan_ci) \
	    || { grep -E '^FAIL|failed' build/rx_lane/logs/check_floorplan_ci.log; exit 1; }
	grep -E 'items' build/rx_lane/logs/check_floorplan_ci.log
	@mkdir -p $(CHECK_DIR)
	@$(call check_session,check_spares,spares_ci_rx_lane,$(call spare_inputs,rx_lane,$<))

# The broken copy must fail, and on every fault planted in it.
BAD_DB := build/rx_lane/floorplan_bad.odb
BAD_LOG := build/rx_lane/logs/floorplan_bad.log

check-floorplan-bad: build/rx_lane/2_2_scan.odb
	$(call flow_run,rx_lane,$(BAD_CASE)/break.tcl,floorplan_bad_break,DB=$< BAD_DB=$(BAD_DB))
	if $(call floorplan_check,rx_lane,$(BAD_DB),$(BAD_CASE)/setup.tcl,floorplan_bad); then \
	    echo "the check passed a broken floorplan"; exit 1; fi
	while read -r item; do \
	    grep -q "^FAIL $$item" $(BAD_LOG) || { echo "not caught: $$item"; exit 1; }; \
	done < $(BAD_CASE)/expected
	grep '^FAIL' $(BAD_LOG)
-include flow/nene_rx/stages.mk
