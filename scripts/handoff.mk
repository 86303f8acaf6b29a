# HAND-OFF VIEWS
# Views for chip integration, from the routed databases and the extractions of
# the last sign-off run. No layout file is a prerequisite of these targets, so
# the layout flow is never started from here, and each level's folder is made
# afresh on every call.
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LEVELS := $(PARTITION_LEVELS) $(TOP_LEVELS)
$(foreach level,$(HANDOFF_LEVELS),$(eval SIGNOFF_OUT_$(level) ?= build/signoff-$(level)))
$(foreach level,$(HANDOFF_LEVELS),$(eval LAYOUT_DIR_$(level) ?= build/$(level)))

# The layout names the partition's corners by their role.
corner_role = $(if $(filter ss_%,$1),slow,$(if $(filter tt_%,$1),typical,fast))
cell_lib = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$1.lib
ram_gds = $(KIT)/sky130_sram_macros/gds/$1.gds
level_kind = $(if $(filter $1,$(PARTITION_LEVELS)),partition,top)
mode_sdc = $(if $(filter func,$2),$(SDC_$1),$(SHIFT_SDC_$1))

handoff_views = $1.gds $1.lef $1.v $1.pg.v $1.spares.tsv \
    $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),$1.$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$1.$(mode).$(corner).sdc))

# Sign-off reads the view of every memory that the level's design
# description lists, and a partition's constraints derate each memory view
# that is read, so the sessions that write and check the constraints read
# them all.
$(foreach level,$(HANDOFF_LEVELS),$(eval DESIGN_RAMS_$(level) := \
    $(shell jq -r '.macros[] | select(startswith("sky130_sram_"))' designs/$(level).json)))

# PARTITION LEVELS
# What each level is made from, the cells that its GDS must carry whole, its
# libraries of a corner as sign-off read them and as integration reads the
# packaged views, and its LEF views. The statistics macro is the one that
# the level's setup names.
partition_inputs = $(LAYOUT_DIR_$1)/final.odb $(LAYOUT_DIR_$1)/final.def $(LAYOUT_DIR_$1)/final.gds \
    $(LAYOUT_DIR_$1)/$1.lef $(foreach role,slow typical fast,$(LAYOUT_DIR_$1)/$1_$(role).lib)
partition_cells = $(STATS_MACRO_$1)=$(call ram_gds,$(STATS_MACRO_$1))
partition_signoff_libs = $(call cell_lib,$2) $(foreach ram,$(DESIGN_RAMS_$1),$(call ram_lib,$(ram)))
partition_handoff_libs = $(call partition_signoff_libs,$1,$2)
partition_handoff_lefs = $(TECH_LEF) $(CELL_LEF) $(call ram_lef,$(STATS_MACRO_$1))
partition_def_lefs = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(call ram_lef,$(STATS_MACRO_$1))

# TOP LEVELS
# The same for a top, whose partition and line-buffer macro its setup names
top_lane = $(LANE_MASTER_$1)
top_inputs = $(LAYOUT_DIR_$1)/final.odb $(LAYOUT_DIR_$1)/final.def $(LAYOUT_DIR_$1)/final.gds
top_cells = $(foreach macro,$(sort $(LINEBUF_MACRO_$1) $(STATS_MACRO_$(top_lane))),$(macro)=$(call ram_gds,$(macro))) \
    $(top_lane)=$(LAYOUT_DIR_$(top_lane))/final.gds
top_signoff_libs = $(call cell_lib,$2) $(foreach ram,$(DESIGN_RAMS_$1),$(call ram_lib,$(ram))) \
    $(LAYOUT_DIR_$(top_lane))/$(top_lane)_$(call corner_role,$2).lib
top_handoff_libs = $(call cell_lib,$2) $(call ram_lib,$(LINEBUF_MACRO_$1)) $(HANDOFF_DIR)/$(top_lane)/$(top_lane)_$2.lib
top_handoff_lefs = $(TECH_LEF) $(CELL_LEF) $(call ram_lef,$(LINEBUF_MACRO_$1)) $(HANDOFF_DIR)/$(top_lane)/$(top_lane).lef
top_def_lefs = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(call ram_lef,$(LINEBUF_MACRO_$1)) $(LAYOUT_DIR_$(top_lane))/$(top_lane).lef

# $(call level_value,NAME,LEVEL[,CORNER]): the value of the level's kind
level_value = $(call $(call level_kind,$2)_$1,$2,$3)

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
define handoff_models_partition
cp $(LAYOUT_DIR_$1)/$1.lef $(HANDOFF_DIR)/$1/$1.lef
$(foreach corner,$(HANDOFF_CORNERS),cp $(LAYOUT_DIR_$1)/$1_$(call corner_role,$(corner)).lib \
    $(HANDOFF_DIR)/$1/$1_$(corner).lib$(newline))
endef

define handoff_models_top
$(call handoff_session,$1,abstract,abstract,DB=$(LAYOUT_DIR_$1)/final.odb LEF=$(HANDOFF_DIR)/$1/$1.lef)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$1,liberty,liberty_$(corner),\
    SETUP=flow/$1/setup.tcl VIEW=$(call corner_role,$(corner)) DB=$(LAYOUT_DIR_$1)/final.odb \
    NETLIST=$(LAYOUT_DIR_$1)/final.v SDC=$(SDC_$1) SDC_COPY=$(HANDOFF_LOGS)/$1/liberty_$(corner).sdc \
    LIB=$(HANDOFF_DIR)/$1/$1_$(corner).lib LIBRARY=$1_$(corner))$(newline))
endef

# CONSTRAINTS
# Each mode and corner is written from the project's SDC in a session on the
# routed DEF with that corner's parasitics, so every value that the SDC
# computes stands as a number, and is then compared with what sign-off timed.
# The SDC is read back on the packaged netlist, parasitics and views alone,
# and must give sign-off's worst slacks.
define handoff_constraints
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
$(call handoff_session,$1,sdc,sdc_$(mode).$(corner),LEFS="$(call level_value,def_lefs,$1)" DEF=$(LAYOUT_DIR_$1)/final.def \
    LIBS="$(call level_value,signoff_libs,$1,$(corner))" SPEF=$(SIGNOFF_OUT_$1)/parasitics/$(corner).spef \
    SDC=$(call mode_sdc,$1,$(mode)) CLOCK=clk OUT=$(HANDOFF_DIR)/$1/$1.$(mode).$(corner).sdc,$(HANDOFF_TIMER))$(newline)\
python3 scripts/handoff/compare_sdc.py $(HANDOFF_DIR)/$1/$1.$(mode).$(corner).sdc \
    $(SIGNOFF_OUT_$1)/timing/$(mode)/$(corner)/effective.sdc$(newline)\
$(call handoff_session,$1,check_sdc,check_$(mode).$(corner),LEFS="$(call level_value,handoff_lefs,$1)" \
    LIBS="$(call level_value,handoff_libs,$1,$(corner))" NETLIST=$(HANDOFF_DIR)/$1/$1.v DESIGN=$1 \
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
	python3 scripts/handoff/check_run.py $(SIGNOFF_OUT_$1) $(call level_value,inputs,$1) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT_$1)/parasitics/$(corner).spef) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT_$1)/timing/$(mode)/$(corner)/effective.sdc))
	python3 scripts/handoff/check_gds.py $(LAYOUT_DIR_$1)/final.gds $(LAYOUT_DIR_$1)/final.def $1 \
	    $(call level_value,cells,$1)
	cp $(LAYOUT_DIR_$1)/final.gds $(HANDOFF_DIR)/$1/$1.gds
	$$(call handoff_models_$(call level_kind,$1),$1)
	python3 scripts/handoff/check_views.py $(LAYOUT_DIR_$1)/final.def $1 $(HANDOFF_DIR)/$1/$1.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$1/$1_$(corner).lib)
	$(call handoff_session,$1,netlist,netlist,DB=$(LAYOUT_DIR_$1)/final.odb NETLIST=$(HANDOFF_DIR)/$1/$1.v \
	    PG_NETLIST=$(HANDOFF_DIR)/$1/$1.pg.v)
	$(call handoff_session,$1,spares,spares,DB=$(LAYOUT_DIR_$1)/final.odb LIST=$(HANDOFF_DIR)/$1/$1.spares.tsv \
	    SPARES_USED="$(SPARES_USED_$1)")
	$$(call handoff_parasitics,$1)
	$$(call handoff_constraints,$1)
	$$(call handoff_notes,$1)
	python3 scripts/handoff/manifest.py $1 $(HANDOFF_DIR)/$1 $(SIGNOFF_OUT_$1) $(HANDOFF_LOGS)/$1 \
	    $(HANDOFF_LOGS)/$1/notes.txt $(call handoff_views,$1)
endef

# NOTES
# Each kind has its notes, which name the level's own partition and macros.
define handoff_notes
sed -e 's/@LEVEL@/$1/g' -e 's/@PARTITION@/$(or $(top_lane),$1)/g' \
    -e 's/@STATS_MACRO@/$(STATS_MACRO_$(or $(top_lane),$1))/g' -e 's/@LINEBUF_MACRO@/$(LINEBUF_MACRO_$1)/g' \
    scripts/handoff/$(call level_kind,$1).notes > $(HANDOFF_LOGS)/$1/notes.txt
endef

$(foreach level,$(PARTITION_LEVELS),$(eval $(call handoff_level,$(level),)))
$(foreach level,$(TOP_LEVELS),$(eval $(call handoff_level,$(level),handoff-$(LANE_MASTER_$(level)))))

# Both products, each top after its partition, from the layout folders and
# sign-off runs above
handoff: $(foreach level,$(TOP_LEVELS),handoff-$(level))
	@cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)

.PHONY: handoff $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
