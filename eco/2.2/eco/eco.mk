# RELEASE 2.2
# The patches apply to a copy of the sources under build/eco/src, which the
# change's synthesis, bench and checks read. Release 2.1's sources and layout
# stay as they are, and the change is made in metal on a copy of its routed top.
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
# The reference of the change's equivalence check. The layout keeps release
# 2.1's netlist with the spares wired in.
ECO_SYNTH_DIR := $(ECO_DIR)/nene_rx/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/nene_rx.v
ECO_SYNTH_INPUTS := designs/nene_rx_eco.json $(ECO_SRC)/patched $(NENE_RX_FUNC_SDC) $(GRADE) $(NENE_RX_LIBS) $(TECH_LEF) \
    $(NENE_RX_LEFS) tools/synth.tcl

$(eval $(call content_stamp,$(ECO_SYNTH_DIR)/inputs.sha256,$(ECO_SYNTH_INPUTS) $(ECO_NENE_RX_RTL),nene_rx eco))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synth_run,nene_rx,$(ECO_NENE_RX_RTL),$(NENE_RX_FUNC_SDC),$(NENE_RX_LIBS),$(TECH_LEF),$(NENE_RX_LEFS),rx_lane,$(ECO_SYNTH_DIR))

# ECO STAGE
# On release 2.1's routed top, into build/eco/nene_rx. The stage writes the
# DEF and netlist with the database, so the database stands for all three.
ECO_LAYOUT_DIR := $(ECO_DIR)/nene_rx
ECO_HOOKS := $(TOOLS_DIR)/eco_router.tcl
LAYOUT_VIEWER_GUI ?= openroad -gui -no_init -no_splash
ECO_PATCH := eco/timing_unlock.tcl

$(eval $(call content_stamp,$(ECO_LAYOUT_DIR)/stamps/final.sha256,$(ECO_PATCH) build/nene_rx/final.odb \
    $(STAGE_INPUTS_nene_rx) flow/nene_rx/eco_spares.tcl flow/nene_rx/eco_patch.tcl \
    flow/nene_rx/clock_tree.tcl $(TOOLS_DIR)/router.tcl $(ECO_HOOKS),eco stage))

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/stamps/final.sha256
	mkdir -p $(@D)/logs
	STAGE=eco THREADS=$(PNR_THREADS) NETLIST=$(NETLIST_nene_rx) SDC=$(SDC_nene_rx) EXTRACTOR="$(EXTRACTOR)" \
	    ECO_DIR=$(ECO_LAYOUT_DIR) ECO_PATCH=$(ECO_PATCH) ECO_HOOKS=$(ECO_HOOKS) \
	    $(PNR) flow/nene_rx/eco_spares.tcl > $(@D)/logs/eco.log 2>&1 || { tail -n 30 $(@D)/logs/eco.log; exit 1; }
	grep '^eco:' $(@D)/logs/eco.log

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/spares_used.list: $(ECO_LAYOUT_DIR)/final.odb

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

# The change's own wires over the area of the used spares. The viewer draws
# highlights only with its window, which offscreen rendering provides.
$(ECO_LAYOUT_DIR)/nene_rx_eco_wires.png: $(ECO_LAYOUT_DIR)/final.odb scripts/eco_picture.tcl
	STAGE=picture THREADS=$(PNR_THREADS) NETLIST=$(NETLIST_nene_rx) SDC=$(SDC_nene_rx) SETUP=flow/nene_rx/setup.tcl \
	    DEF=$(ECO_LAYOUT_DIR)/final.def IMAGE=$@ SPARES_USED="$(ECO_SPARES_USED)" QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER_GUI) scripts/eco_picture.tcl > $(ECO_LAYOUT_DIR)/logs/eco_picture.log 2>&1 \
	    || { tail -n 30 $(ECO_LAYOUT_DIR)/logs/eco_picture.log; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/nene_rx_final.png $(ECO_LAYOUT_DIR)/nene_rx_eco_wires.png

# BENCH, CI
eco-bench: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/nene_rx_eco.toml -j $(THREADS) --only design,bench --out $(BUILD)/bench/nene_rx_eco

sources-nene_rx_eco: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/nene_rx_eco.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/ci/nene_rx_eco

.PHONY: eco-sources eco-synth eco-bench sources-nene_rx_eco
eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH_NETLIST)

# PROJECT CHECKS OF THE ECO LAYOUT
# With the patched RTL and bench, into folders of their own. The partition is
# release 2.1's. A check that fails here counts as open when signoff/pending
# lists it as CHECK-eco, or as CHECK for both layouts.
ECO_SIGNOFF_OUT := $(BUILD)/signoff-nene_rx_eco
ECO_SPARES_USED = $(shell cat $(ECO_LAYOUT_DIR)/spares_used.list 2> /dev/null)
ECO_CHECK_OVERRIDES = CHECK_DIR=$(ECO_DIR)/checks SIM_CHECK_DIR=$(ECO_DIR)/simchecks \
    SIGNOFF_OUT_nene_rx=$(ECO_SIGNOFF_OUT) CHECK_DEF_nene_rx=$(ECO_LAYOUT_DIR)/final.def \
    SPARE_LAYOUT_nene_rx=$(ECO_LAYOUT_DIR)/final SPARES_USED_nene_rx="$(ECO_SPARES_USED)" \
    SIM_NETLIST_nene_rx=$(ECO_LAYOUT_DIR)/final.v SIM_BENCH_FILES="$(ECO_NENE_RX_BENCH)" \
    XSTATE_DESIGN_rtl="$(ECO_NENE_RX_RTL)" XSTATE_DESIGN_synth="$(ECO_SYNTH_NETLIST) $(RX_LANE_SYNTH_NETLIST)" \
    XSTATE_PLUSARGS=+id=4E525802 \
    RESET_PORTS_DESIGN_good="$(ECO_NENE_RX_RTL)" RESET_PORTS_BENCH="$(ECO_NENE_RX_BENCH)"

signoff-eco: eco-layout $(ECO_SYNTH_NETLIST)
	status=0; \
	$(SIGNOFF) run signoff/nene_rx_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	for check in $(PROJECT_CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $$check $(ECO_CHECK_OVERRIDES); then echo "check $$check (eco): PASS"; \
	    elif $(call pending_key,$$check-eco) || $(call pending_key,$$check); then \
	        echo "check $$check (eco): OPEN, listed in $(PENDING)"; \
	    else echo "check $$check (eco): FAIL"; status=1; fi; \
	done; \
	exit $$status

checks-eco:
	$(MAKE) -k $(PROJECT_CHECK_TARGETS) $(ECO_CHECK_OVERRIDES)

.PHONY: signoff-eco checks-eco

# HAND-OFF OF RELEASE 2.2
# The partition is release 2.1's. The top comes from the ECO layout and its
# sign-off run, with its spares marked free or used and the GDS layers that
# differ from release 2.1's routed top.
handoff: check-gds-layers-bad
	$(MAKE) handoff-views LAYOUT_DIR_nene_rx=$(ECO_LAYOUT_DIR) SIGNOFF_OUT_nene_rx=$(ECO_SIGNOFF_OUT) \
	    SPARES_USED_nene_rx="$(ECO_SPARES_USED)" HANDOFF_START_GDS_nene_rx=build/nene_rx/final.gds

# The layer list is first made for a copy of the ECO's GDS with a cell moved
# and a poly shape added, and must fail there.
GDS_LAYERS_BAD := $(ECO_DIR)/bad
check-gds-layers-bad: $(ECO_LAYOUT_DIR)/final.gds
	mkdir -p $(GDS_LAYERS_BAD)
	GDS=$< TOP=nene_rx OUT=$(GDS_LAYERS_BAD)/moved.gds $(GDS_MERGER) tests/cases/gds_layers_bad/move_cell.py
	if START_GDS=$< NEW_GDS=$(GDS_LAYERS_BAD)/moved.gds OUT=$(GDS_LAYERS_BAD)/layers.txt TOP=nene_rx \
	        $(GDS_MERGER) scripts/handoff/gds_layers.py > $(GDS_LAYERS_BAD)/layers.log 2>&1; then \
	    echo "gds_layers_bad: the check passed a broken input"; exit 1; fi
	while read -r line; do grep -qF "$$line" $(GDS_LAYERS_BAD)/layers.txt $(GDS_LAYERS_BAD)/layers.log \
	    || { echo "gds_layers_bad: not caught: $$line"; exit 1; }; done < tests/cases/gds_layers_bad/expected
	echo "gds_layers_bad: failed as expected"

.PHONY: handoff check-gds-layers-bad
