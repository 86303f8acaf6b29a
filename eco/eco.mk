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

# BENCH, CI
eco-bench: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/nene_rx_eco.toml -j $(THREADS) --only design,bench --out $(BUILD)/bench/nene_rx_eco

sources-nene_rx_eco: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/nene_rx_eco.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/ci/nene_rx_eco

.PHONY: eco-sources eco-synth eco-bench sources-nene_rx_eco
eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH_NETLIST)
