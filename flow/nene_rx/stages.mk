# ANTENNA VIEWS
# The kit's SRAM LEF, and a partition abstract written before routing, state
# no gate area, so antenna checks and repair take a net into them as ending in
# nothing. The run-time copies give every input pin without one the gate area
# of a small cell input.
LINEBUF_LEF := build/nene_rx/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
LANE_LEF := build/nene_rx/lef/rx_lane.lef

define add_gate_area
	mkdir -p $(@D)
	awk '/^ *PIN /{pin = 1; input = 0; area = 0} \
	    pin && /DIRECTION INPUT/{input = 1} \
	    pin && /ANTENNAGATEAREA/{area = 1} \
	    pin && /^ *PORT/{if (input && !area) {match($$0, /^ */); \
	        print substr($$0, 1, RLENGTH) "ANTENNAGATEAREA 0.06 ;"}; pin = 0} \
	    {print}' $< > $@
endef

$(LINEBUF_LEF): $(SRAM_DIR)/lef/$(notdir $(LINEBUF_LEF))
	$(add_gate_area)

$(LANE_LEF): build/rx_lane/rx_lane.lef
	$(add_gate_area)

build/nene_rx/stamps/1_floorplan.sha256: $(LINEBUF_LEF) $(LANE_LEF)

# CLOCK TREE
build/nene_rx/stamps/3_clock.sha256: flow/nene_rx/clock_tree.tcl $(TOOLS_DIR)/router.tcl

# ROUTER HOOKS
build/nene_rx/stamps/2_1_place_global.sha256: $(TOOLS_DIR)/router.tcl
build/nene_rx/stamps/2_3_place_detail.sha256: $(TOOLS_DIR)/router.tcl
build/nene_rx/stamps/4_1_global_route.sha256: $(TOOLS_DIR)/router.tcl flow/nene_rx/clock_tree.tcl
build/nene_rx/stamps/4_2_detail_route.sha256: $(TOOLS_DIR)/router.tcl flow/nene_rx/clock_tree.tcl \
    flow/nene_rx/extract.tcl

# ROUTING, FILL AND GDS
LEF_MACROS_nene_rx := $(LINEBUF_LEF) $(LANE_LEF)
GDS_MACROS_nene_rx := $(SRAM_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
    build/rx_lane/final.gds

$(eval $(call flow_route,nene_rx))

# CLOCK REPORT
# Partition pin arrivals, the top's trees and the flat spread on the routed
# layout, one corner a session.
build/nene_rx/stamps/report_clock.sha256: build/nene_rx/final.odb $(STAGE_INPUTS_nene_rx) \
    build/rx_lane/rx_lane_typical.lib flow/nene_rx/report_clock.tcl flow/nene_rx/clock_tree.tcl
build/nene_rx/reports/clock_balance.rpt: build/nene_rx/stamps/report_clock.sha256
	$(call flow_run,nene_rx,flow/nene_rx/report_clock.tcl,report_clock_slow,CORNER=slow)
	$(call flow_run,nene_rx,flow/nene_rx/report_clock.tcl,report_clock_typical,CORNER=typical)
	$(call flow_run,nene_rx,flow/nene_rx/report_clock.tcl,report_clock_fast,CORNER=fast)
	grep -h '^clock:' $(foreach corner,slow typical fast,build/nene_rx/logs/report_clock_$(corner).log) > $@

.PHONY: report-clock-nene_rx
report-clock-nene_rx: build/nene_rx/reports/clock_balance.rpt

# FLOORPLAN CHECK
# CI checks the scan-stitched placement, once a copy broken on purpose has
# failed on every fault planted in it.
TOP_BAD_CASE := tests/cases/top_floorplan_bad
TOP_BAD_DB := build/nene_rx/floorplan_bad.odb
TOP_BAD_LOG := build/nene_rx/logs/floorplan_bad.log

.PHONY: check-floorplan-nene_rx-ci check-floorplan-nene_rx-bad
check-floorplan-nene_rx-ci: build/nene_rx/2_2_scan.odb check-floorplan-nene_rx-bad
	$(call floorplan_check,nene_rx,$<,flow/nene_rx/setup.tcl,check_floorplan_ci) \
	    || { grep -E '^FAIL|failed' build/nene_rx/logs/check_floorplan_ci.log; exit 1; }
	grep -E 'items' build/nene_rx/logs/check_floorplan_ci.log
	@mkdir -p $(CHECK_DIR)
	@$(call check_session,check_spares,spares_ci_nene_rx,$(call spare_inputs,nene_rx,$<))

check-floorplan-nene_rx-bad: build/nene_rx/2_2_scan.odb
	$(call flow_run,nene_rx,$(TOP_BAD_CASE)/break.tcl,floorplan_bad_break,DB=$< BAD_DB=$(TOP_BAD_DB))
	if $(call floorplan_check,nene_rx,$(TOP_BAD_DB),flow/nene_rx/setup.tcl,floorplan_bad); then \
	    echo "the check passed a broken floorplan"; exit 1; fi
	while read -r item; do \
	    grep -q "^FAIL $$item" $(TOP_BAD_LOG) || { echo "not caught: $$item"; exit 1; }; \
	done < $(TOP_BAD_CASE)/expected
	grep '^FAIL' $(TOP_BAD_LOG)
