# RELEASE 1.1 ECO
# The patches apply to a copy of the sources under build/eco/src, which the
# ECO's synthesis, bench and checks read. Release 1.0's sources and layout
# stay as they are, and the ECO stage edits a copy of the routed top.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_BENCH := $(shell jq -r '.bench.files[]' designs/nene_rx.json)
ECO_COPIED := $(sort $(RX_LANE_RTL) $(NENE_RX_RTL) $(ECO_BENCH))
ECO_NENE_RX_RTL := $(addprefix $(ECO_SRC)/,$(NENE_RX_RTL))
ECO_NENE_RX_BENCH := $(addprefix $(ECO_SRC)/,$(ECO_BENCH))

$(eval $(call content_stamp,$(ECO_SRC)/inputs.sha256,$(ECO_PATCHES) $(ECO_COPIED),eco sources))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	for file in $(ECO_COPIED); do mkdir -p $(ECO_SRC)/$$(dirname $$file); cp $$file $(ECO_SRC)/$$file; done
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

$(ECO_NENE_RX_RTL) $(ECO_NENE_RX_BENCH): $(ECO_SRC)/patched

# SYNTHESIS OF THE PATCHED TOP
ECO_SYNTH_DIR := $(ECO_DIR)/nene_rx/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/nene_rx.v
ECO_SYNTH_INPUTS := $(ECO_SRC)/patched $(NENE_RX_FUNC_SDC) $(NENE_RX_LIBS) $(TECH_LEF) $(NENE_RX_LEFS) tools/synth.tcl

$(eval $(call content_stamp,$(ECO_SYNTH_DIR)/inputs.sha256,$(ECO_SYNTH_INPUTS) $(ECO_NENE_RX_RTL),nene_rx eco))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synth_run,nene_rx,$(ECO_NENE_RX_RTL),$(NENE_RX_FUNC_SDC),$(NENE_RX_LIBS),$(TECH_LEF),$(NENE_RX_LEFS),rx_lane,$(ECO_SYNTH_DIR))

# NETLIST PATCH
# From the routed netlist of release 1.0 to the patched synthesis, with the
# engine's registers as the changed scope.
ECO_LAYOUT_DIR := $(ECO_DIR)/nene_rx
ECO_NETLIST_PATCH := $(ECO_LAYOUT_DIR)/patch.tcl
ECO_PATCH_LIBS := $(CELL_LIB) $(LINEBUF_LIB) $(RX_LANE_LIB)

$(ECO_NETLIST_PATCH): $(ECO_SYNTH_NETLIST) build/nene_rx/final.v $(NENE_RX_SYNTH_NETLIST) scripts/eco_patch.py \
    $(ECO_PATCH_LIBS)
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old build/nene_rx/final.v --new $(ECO_SYNTH_NETLIST) \
	    --old-synth $(NENE_RX_SYNTH_NETLIST) $(addprefix --lib ,$(ECO_PATCH_LIBS)) --scope u_ctrl/u_es/ \
	    --out $@.new | tee $(@D)/patch.log
	mv $@.new $@

# ECO STAGE
# On release 1.0's routed database, into build/eco/nene_rx
$(eval $(call content_stamp,$(ECO_LAYOUT_DIR)/stamps/final.sha256,$(ECO_NETLIST_PATCH) build/nene_rx/final.odb \
    $(STAGE_INPUTS_nene_rx) flow/nene_rx/eco_function.tcl flow/nene_rx/clock_tree.tcl flow/lib/pins.tcl flow/nene_rx/eco_keepout.tcl flow/lib/scan.tcl tools/router.tcl $(ECO_HOOKS),eco stage))

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/stamps/final.sha256
	mkdir -p $(@D)/logs
	STAGE=eco THREADS=$(PNR_THREADS) ECO_HOOKS=$(ECO_HOOKS) NETLIST=$(NETLIST_nene_rx) SDC=$(SDC_nene_rx) ECO_DIR=$(ECO_LAYOUT_DIR) \
	    ECO_PATCH=$(ECO_NETLIST_PATCH) ECO_SCAN_ANCHOR='u_ctrl/u_es/state*' \
	    $(PNR) flow/nene_rx/eco_function.tcl > $(@D)/logs/eco.log 2>&1 || { tail -n 30 $(@D)/logs/eco.log; exit 1; }
	grep '^eco:' $(@D)/logs/eco.log

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.odb

# The stage writes the DEF with the database, so the database stands for both.
$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.odb scripts/merge_gds.py $(PLATFORM_DIR)/sky130hd.lyt \
    $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(GDS_MACROS_nene_rx)
	DEF=$(ECO_LAYOUT_DIR)/final.def GDS=$@ LYT=$(PLATFORM_DIR)/sky130hd.lyt \
	    LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(LEF_MACROS_nene_rx)" \
	    CELL_GDS="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(GDS_MACROS_nene_rx)" \
	    $(GDS_MERGER) scripts/merge_gds.py > $(ECO_LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 30 $(ECO_LAYOUT_DIR)/logs/gds.log; exit 1; }

$(ECO_LAYOUT_DIR)/nene_rx_final.png: $(ECO_LAYOUT_DIR)/final.odb scripts/picture.tcl
	STAGE=picture THREADS=$(PNR_THREADS) NETLIST=$(NETLIST_nene_rx) SDC=$(SDC_nene_rx) SETUP=flow/nene_rx/setup.tcl \
	    DEF=$(ECO_LAYOUT_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) scripts/picture.tcl \
	    > $(ECO_LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -n 30 $(ECO_LAYOUT_DIR)/logs/picture.log; exit 1; }

# SIGN-OFF OF THE ECO
# The project's checks run again on the ECO layout, with the patched RTL and
# bench, into folders of their own. The partition is release 1.0's.
ECO_SIGNOFF_OUT := $(BUILD)/signoff-nene_rx_eco
ECO_CHECK_OVERRIDES := CHECK_DIR=$(ECO_DIR)/checks SIM_CHECK_DIR=$(ECO_DIR)/simchecks \
    SIGNOFF_OUT_nene_rx=$(ECO_SIGNOFF_OUT) CHECK_DEF_nene_rx=$(ECO_LAYOUT_DIR)/final.def \
    SIM_NETLIST_nene_rx=$(ECO_LAYOUT_DIR)/final.v SIM_BENCH_FILES="$(ECO_NENE_RX_BENCH)" \
    XSTATE_DESIGN_rtl="$(ECO_NENE_RX_RTL)" XSTATE_DESIGN_synth="$(ECO_SYNTH_NETLIST) $(RX_LANE_SYNTH_NETLIST)" \
    RESET_PORTS_DESIGN_good="$(ECO_NENE_RX_RTL)" RESET_PORTS_BENCH="$(ECO_NENE_RX_BENCH)"

signoff-eco: eco-layout
	status=0; \
	$(SIGNOFF) run signoff/nene_rx_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) checks-eco || status=1; \
	exit $$status

checks-eco:
	$(MAKE) -k $(PROJECT_CHECK_TARGETS) $(ECO_CHECK_OVERRIDES)

# HAND-OFF OF RELEASE 1.1
# The partition's views are release 1.0's. The top's come from the ECO layout
# and its sign-off run.
handoff:
	$(MAKE) handoff-views HANDOFF_DIR=$(BUILD)/handoff LAYOUT_DIR_nene_rx=$(ECO_LAYOUT_DIR) \
	    SIGNOFF_OUT_nene_rx=$(ECO_SIGNOFF_OUT)

.PHONY: eco-sources eco-synth eco-layout signoff-eco checks-eco handoff
eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/nene_rx_final.png
