FLOORPLAN_BAD_CASE := tests/cases/floorplan_bad

$(foreach level,$(PARTITION_LEVELS),$(eval STATS_MACRO_$(level) := $(call setup_value,$(level),stats_macro)))

# $(1) partition level
define flow_views_partition
$(call sram_views,$(1),$(STATS_MACRO_$(1)))

VIEWS_$(1) := build/$(1)/lib/$(STATS_MACRO_$(1))_TT_1p8V_25C.lib build/$(1)/lef/$(STATS_MACRO_$(1)).lef
LEF_MACROS_$(1) := build/$(1)/lef/$(STATS_MACRO_$(1)).lef
GDS_MACROS_$(1) := $(SRAM_DIR)/gds/$(STATS_MACRO_$(1)).gds
endef

define flow_partition
# PARTITION VIEWS
# One corner per session, since a view written with several corners loaded
# takes the slow clock-to-output at every corner.
build/$(1)/stamps/abstract_lef.sha256: build/$(1)/final.odb $$(STAGE_INPUTS_$(1)) flow/partition/abstract.tcl
build/$(1)/$(1).lef: build/$(1)/stamps/abstract_lef.sha256
	$$(call flow_run,$(1),flow/partition/abstract.tcl,abstract_lef,VIEW=lef)

$(foreach corner,$(LANE_CORNERS),build/$(1)/stamps/abstract_$(corner).sha256): \
    build/$(1)/final.odb $$(STAGE_INPUTS_$(1)) flow/partition/abstract.tcl
build/$(1)/$(1)_%.lib: build/$(1)/stamps/abstract_%.sha256
	$$(call flow_run,$(1),flow/partition/abstract.tcl,abstract_$$*,VIEW=$$*)

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/$(1).lef $(foreach corner,$(LANE_CORNERS),build/$(1)/$(1)_$(corner).lib)

# FLOORPLAN CHECK
# The broken copy must fail, and on every fault planted in it. Its settings
# are the level's own with a wrong routing layer.
.PHONY: check-floorplan-$(1)-bad
check-floorplan-$(1)-bad: build/$(1)/2_2_scan.odb
	$$(call flow_run,$(1),$(FLOORPLAN_BAD_CASE)/break.tcl,floorplan_bad_break,DB=$$< \
	    BAD_DB=build/$(1)/floorplan_bad.odb)
	if $$(call floorplan_check,$(1),build/$(1)/floorplan_bad.odb,$(FLOORPLAN_BAD_CASE)/setup.tcl,floorplan_bad, \
	        LEVEL_SETUP=flow/$(1)/setup.tcl); then \
	    echo "the check passed a broken floorplan"; exit 1; fi
	while read -r item; do \
	    grep -q "^FAIL $$$$item" build/$(1)/logs/floorplan_bad.log || { echo "not caught: $$$$item"; exit 1; }; \
	done < $(FLOORPLAN_BAD_CASE)/expected
	grep '^FAIL' build/$(1)/logs/floorplan_bad.log
endef
