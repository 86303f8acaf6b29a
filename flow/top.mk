TOP_FLOORPLAN_BAD_CASE := tests/cases/top_floorplan_bad

# $(1) top level, $(2) its line-buffer master, partition master and the
# partition's build folder
define top_settings
LINEBUF_MACRO_$(1) := $(word 1,$(2))
LANE_MASTER_$(1) := $(word 2,$(2))
LANE_DIR_$(1) := $(word 3,$(2))
endef

$(foreach level,$(TOP_LEVELS),$(eval $(call top_settings,$(level),$(call setup_value,$(level),linebuf_macro lane_master lane_dir))))

# $(1) top level
define flow_views_top
$(call sram_views,$(1),$(LINEBUF_MACRO_$(1)))

build/$(1)/lef/$(LANE_MASTER_$(1)).lef: $(LANE_DIR_$(1))/$(LANE_MASTER_$(1)).lef
	$$(add_gate_area)

VIEWS_$(1) := build/$(1)/lib/$(LINEBUF_MACRO_$(1))_TT_1p8V_25C.lib $(LANE_DIR_$(1))/$(LANE_MASTER_$(1)).lef \
    $(LANE_DIR_$(1))/$(LANE_MASTER_$(1))_slow.lib $(LANE_DIR_$(1))/$(LANE_MASTER_$(1))_fast.lib
LEF_MACROS_$(1) := build/$(1)/lef/$(LINEBUF_MACRO_$(1)).lef build/$(1)/lef/$(LANE_MASTER_$(1)).lef
GDS_MACROS_$(1) := $(SRAM_DIR)/gds/$(LINEBUF_MACRO_$(1)).gds $(LANE_DIR_$(1))/final.gds
endef

define flow_top
build/$(1)/stamps/1_floorplan.sha256: $$(LEF_MACROS_$(1))

# CLOCK TREE
build/$(1)/stamps/3_clock.sha256: flow/top/clock_tree.tcl $(TOOLS_DIR)/router.tcl

# ROUTER HOOKS
build/$(1)/stamps/2_1_place_global.sha256: $(TOOLS_DIR)/router.tcl
build/$(1)/stamps/2_3_place_detail.sha256: $(TOOLS_DIR)/router.tcl
build/$(1)/stamps/4_1_global_route.sha256: $(TOOLS_DIR)/router.tcl flow/top/clock_tree.tcl
build/$(1)/stamps/4_2_detail_route.sha256: $(TOOLS_DIR)/router.tcl flow/top/clock_tree.tcl \
    flow/top/extract.tcl

# CLOCK REPORT
# Partition pin arrivals, the top's trees and the flat spread on the routed
# layout, one corner a session.
build/$(1)/stamps/report_clock.sha256: build/$(1)/final.odb $$(STAGE_INPUTS_$(1)) \
    $(LANE_DIR_$(1))/$(LANE_MASTER_$(1))_typical.lib flow/top/report_clock.tcl flow/top/clock_tree.tcl
build/$(1)/reports/clock_balance.rpt: build/$(1)/stamps/report_clock.sha256
	$$(call flow_run,$(1),flow/top/report_clock.tcl,report_clock_slow,CORNER=slow)
	$$(call flow_run,$(1),flow/top/report_clock.tcl,report_clock_typical,CORNER=typical)
	$$(call flow_run,$(1),flow/top/report_clock.tcl,report_clock_fast,CORNER=fast)
	grep -h '^clock:' $(foreach corner,slow typical fast,build/$(1)/logs/report_clock_$(corner).log) > $$@

.PHONY: report-clock-$(1)
report-clock-$(1): build/$(1)/reports/clock_balance.rpt

# FLOORPLAN CHECK
# The broken copy must fail, and on every fault planted in it.
.PHONY: check-floorplan-$(1)-bad
check-floorplan-$(1)-bad: build/$(1)/2_2_scan.odb
	$$(call flow_run,$(1),$(TOP_FLOORPLAN_BAD_CASE)/break.tcl,floorplan_bad_break,DB=$$< \
	    BAD_DB=build/$(1)/floorplan_bad.odb)
	if $$(call floorplan_check,$(1),build/$(1)/floorplan_bad.odb,flow/$(1)/setup.tcl,floorplan_bad); then \
	    echo "the check passed a broken floorplan"; exit 1; fi
	while read -r item; do \
	    grep -q "^FAIL $$$$item" build/$(1)/logs/floorplan_bad.log || { echo "not caught: $$$$item"; exit 1; }; \
	done < $(TOP_FLOORPLAN_BAD_CASE)/expected
	grep '^FAIL' build/$(1)/logs/floorplan_bad.log
endef
