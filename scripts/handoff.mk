# HAND-OFF VIEWS
# Views for chip integration, from the routed databases and the extractions of
# the last sign-off run. No layout file is a prerequisite of these targets, so
# the layout flow is never started from here, and each level's folder is made
# afresh on every call.
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_OUT_rx_lane ?= build/signoff-rx_lane
SIGNOFF_OUT_nene_rx ?= build/signoff-nene_rx
LAYOUT_DIR_rx_lane ?= build/rx_lane
LAYOUT_DIR_nene_rx ?= build/nene_rx

# The layout names the partition's corners by their role.
corner_role = $(if $(filter ss_%,$1),slow,$(if $(filter tt_%,$1),typical,fast))
cell_lib = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$1.lib
ram_gds = $(KIT)/sky130_sram_macros/gds/$1.gds

handoff_views = $1.gds $1.lef $1.v $1.pg.v $1.spares.tsv \
    $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),$1.$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$1.$(mode).$(corner).sdc))

# What each level is made from, and the cells that its GDS must carry whole
HANDOFF_INPUTS_rx_lane := build/rx_lane/final.odb build/rx_lane/final.def build/rx_lane/final.gds \
    build/rx_lane/rx_lane.lef $(foreach role,slow typical fast,build/rx_lane/rx_lane_$(role).lib)
HANDOFF_INPUTS_nene_rx := $(LAYOUT_DIR_nene_rx)/final.odb $(LAYOUT_DIR_nene_rx)/final.def $(LAYOUT_DIR_nene_rx)/final.gds
HANDOFF_CELLS_rx_lane := $(STATS_RAM)=$(call ram_gds,$(STATS_RAM))
HANDOFF_CELLS_nene_rx := $(LINEBUF_RAM)=$(call ram_gds,$(LINEBUF_RAM)) $(STATS_RAM)=$(call ram_gds,$(STATS_RAM)) \
    rx_lane=build/rx_lane/final.gds

# Libraries of a corner as sign-off reads them, and as integration reads the
# packaged views
signoff_libs_rx_lane = $(call cell_lib,$1) $(call ram_lib,$(STATS_RAM))
signoff_libs_nene_rx = $(call cell_lib,$1) $(call ram_lib,$(LINEBUF_RAM)) build/rx_lane/rx_lane_$(call corner_role,$1).lib
handoff_libs_rx_lane = $(signoff_libs_rx_lane)
handoff_libs_nene_rx = $(call cell_lib,$1) $(call ram_lib,$(LINEBUF_RAM)) $(HANDOFF_DIR)/rx_lane/rx_lane_$1.lib
handoff_lefs_rx_lane = $(TECH_LEF) $(CELL_LEF) $(call ram_lef,$(STATS_RAM))
handoff_lefs_nene_rx = $(TECH_LEF) $(CELL_LEF) $(call ram_lef,$(LINEBUF_RAM)) $(HANDOFF_DIR)/rx_lane/rx_lane.lef
def_lefs_rx_lane = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(call ram_lef,$(STATS_RAM))
def_lefs_nene_rx = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(call ram_lef,$(LINEBUF_RAM)) build/rx_lane/rx_lane.lef

define newline


endef

# The constraints are written and read back by the timer that sign-off runs.
# The router's timer picks another reference register at some corners (the
# partition's ff corner), and takes the early latency at a reference pin where
# sign-off takes the late one, so neither the SDC nor its slack would match.
HANDOFF_TIMER ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# $(call handoff_session,LEVEL,SCRIPT,LOG,ENVIRONMENT,TOOL)
handoff_session = $4 THREADS=$(THREADS) $(or $5,$(PNR)) scripts/handoff/$2.tcl > $(HANDOFF_LOGS)/$1/$3.log 2>&1 \
    || { tail -n 20 $(HANDOFF_LOGS)/$1/$3.log; exit 1; }

# ABSTRACT AND TIMING MODELS
# The partition's are the ones that the top was signed off with. The top's
# abstract is written in a session of its own, and its models one corner a
# session, the way the partition's were.
define handoff_models_rx_lane
cp build/rx_lane/rx_lane.lef $(HANDOFF_DIR)/rx_lane/rx_lane.lef
$(foreach corner,$(HANDOFF_CORNERS),cp build/rx_lane/rx_lane_$(call corner_role,$(corner)).lib \
    $(HANDOFF_DIR)/rx_lane/rx_lane_$(corner).lib$(newline))
endef

define handoff_models_nene_rx
$(call handoff_session,nene_rx,abstract,abstract,DB=$(LAYOUT_DIR_nene_rx)/final.odb LEF=$(HANDOFF_DIR)/nene_rx/nene_rx.lef)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,nene_rx,liberty,liberty_$(corner),\
    SETUP=flow/nene_rx/setup.tcl VIEW=$(call corner_role,$(corner)) DB=$(LAYOUT_DIR_nene_rx)/final.odb \
    NETLIST=$(LAYOUT_DIR_nene_rx)/final.v SDC=$(NENE_RX_FUNC_SDC) SDC_COPY=$(HANDOFF_LOGS)/nene_rx/liberty_$(corner).sdc \
    LIB=$(HANDOFF_DIR)/nene_rx/nene_rx_$(corner).lib LIBRARY=nene_rx_$(corner))$(newline))
endef

# CONSTRAINTS
# Each mode and corner is written from the project's SDC in a session on the
# routed DEF with that corner's parasitics, so every value that the SDC
# computes stands as a number, and is then compared with what sign-off timed.
# The SDC is read back on the packaged netlist, parasitics and views alone,
# and must give sign-off's worst slacks.
define handoff_constraints
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
$(call handoff_session,$1,sdc,sdc_$(mode).$(corner),LEFS="$(def_lefs_$1)" DEF=$(LAYOUT_DIR_$1)/final.def \
    LIBS="$(call signoff_libs_$1,$(corner))" SPEF=$(SIGNOFF_OUT_$1)/parasitics/$(corner).spef \
    SDC=constraints/$1.$(mode).sdc CLOCK=clk OUT=$(HANDOFF_DIR)/$1/$1.$(mode).$(corner).sdc,$(HANDOFF_TIMER))$(newline)\
python3 scripts/handoff/compare_sdc.py $(HANDOFF_DIR)/$1/$1.$(mode).$(corner).sdc \
    $(SIGNOFF_OUT_$1)/timing/$(mode)/$(corner)/effective.sdc$(newline)\
$(call handoff_session,$1,check_sdc,check_$(mode).$(corner),LEFS="$(handoff_lefs_$1)" \
    LIBS="$(call handoff_libs_$1,$(corner))" NETLIST=$(HANDOFF_DIR)/$1/$1.v DESIGN=$1 \
    SPEF=$(HANDOFF_DIR)/$1/$1.$(corner).spef SDC=$(HANDOFF_DIR)/$1/$1.$(mode).$(corner).sdc,$(HANDOFF_TIMER))$(newline)\
python3 scripts/handoff/check_slack.py $(HANDOFF_LOGS)/$1/check_$(mode).$(corner).log $(SIGNOFF_OUT_$1)/report.json \
    $(mode) $(corner)$(newline)))
endef

# PARASITICS
define handoff_parasitics
$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT_$1)/parasitics/$(corner).spef \
    $(HANDOFF_DIR)/$1/$1.$(corner).spef$(newline))
endef

# LEVEL
# The run must have passed and the layout files must be the ones it read. The
# manifest is written last, and only once every view is there and not empty.
define handoff_level
handoff-$1: $2
	rm -rf $(HANDOFF_DIR)/$1 $(HANDOFF_LOGS)/$1
	mkdir -p $(HANDOFF_DIR)/$1 $(HANDOFF_LOGS)/$1
	python3 scripts/handoff/check_run.py $(SIGNOFF_OUT_$1) $(HANDOFF_INPUTS_$1) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT_$1)/parasitics/$(corner).spef) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT_$1)/timing/$(mode)/$(corner)/effective.sdc))
	python3 scripts/handoff/check_gds.py $(LAYOUT_DIR_$1)/final.gds $(LAYOUT_DIR_$1)/final.def $1 $(HANDOFF_CELLS_$1)
	cp $(LAYOUT_DIR_$1)/final.gds $(HANDOFF_DIR)/$1/$1.gds
	$$(handoff_models_$1)
	python3 scripts/handoff/check_views.py $(LAYOUT_DIR_$1)/final.def $1 $(HANDOFF_DIR)/$1/$1.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$1/$1_$(corner).lib)
	$(call handoff_session,$1,netlist,netlist,DB=$(LAYOUT_DIR_$1)/final.odb NETLIST=$(HANDOFF_DIR)/$1/$1.v \
	    PG_NETLIST=$(HANDOFF_DIR)/$1/$1.pg.v)
	$(call handoff_session,$1,spares,spares,DB=$(LAYOUT_DIR_$1)/final.odb LIST=$(HANDOFF_DIR)/$1/$1.spares.tsv \
	    SPARES_USED="$(SPARES_USED_$1)")
	$$(call handoff_parasitics,$1)
	$$(call handoff_constraints,$1)
	python3 scripts/handoff/manifest.py $1 $(HANDOFF_DIR)/$1 $(SIGNOFF_OUT_$1) $(HANDOFF_LOGS)/$1 \
	    scripts/handoff/$1.notes $(call handoff_views,$1)
endef

$(eval $(call handoff_level,rx_lane,))
$(eval $(call handoff_level,nene_rx,handoff-rx_lane))

# Both levels, from the layout folders and sign-off runs above. The release's
# own target (handoff) sets them.
handoff-views: handoff-nene_rx
	@cat $(HANDOFF_DIR)/rx_lane/manifest.txt $(HANDOFF_DIR)/nene_rx/manifest.txt

.PHONY: handoff-views handoff-rx_lane handoff-nene_rx

# Both levels from their own layout folders and sign-off runs
handoff: handoff-views

.PHONY: handoff
