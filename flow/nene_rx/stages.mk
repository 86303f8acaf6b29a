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
build/nene_rx/stamps/3_clock.sha256: flow/nene_rx/clock_tree.tcl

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
