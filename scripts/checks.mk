PROJECT_CHECK_TARGETS += check-grade flat-timing port-budgets check-clock check-utilization check-repair-cells \
    check-spares check-axi-reset

# INPUTS
# The checks take the levels of the product that PRODUCT selects, LANE and TOP,
# and write to a folder of that product's own. They read the final netlists
# and the parasitics that sign-off extracted, and the routed DEFs. CHECK_STAGE
# names a saved layout stage instead (3_clock, say), whose parasitics are then
# estimated from its placement, or from its global routes once it is routed.
# CHECK_STAGE_LEVEL sets it for one level.
CHECK_STAGE ?=
$(foreach level,$(LANE) $(TOP),$(eval CHECK_STAGE_$(level) ?= $$(CHECK_STAGE)))
$(foreach level,$(PARTITION_LEVELS) $(TOP_LEVELS),$(eval SIGNOFF_OUT_$(level) ?= build/signoff-$(level)))
CHECK_DIR := build/checks$(PRODUCT:%=-%)
SLOW_CORNER := ss_100C_1v60
FAST_CORNER := ff_n40C_1v95

# The levels as the checks read them: the macros that their setups name, and
# the partition's slow model for the top alone
LANE_STATS_RAM := $(STATS_MACRO_$(LANE))
TOP_LINEBUF_RAM := $(LINEBUF_MACRO_$(TOP))
LANE_LIBS := $(CELL_LIB) $(call ram_lib,$(LANE_STATS_RAM))
LANE_LEFS := $(CELL_LEF) $(call ram_lef,$(LANE_STATS_RAM))
LANE_SLOW_LIB := build/$(LANE)/$(LANE)_slow.lib
TOP_LIBS := $(CELL_LIB) $(call ram_lib,$(TOP_LINEBUF_RAM)) $(LANE_SLOW_LIB)
TOP_LEFS := $(CELL_LEF) $(call ram_lef,$(TOP_LINEBUF_RAM)) build/$(LANE)/$(LANE).lef
LEVEL_NAMES := LANE_DESIGN=$(LANE) TOP_DESIGN=$(TOP)

# $(call check_netlist,LEVEL), $(call check_spef,LEVEL,CORNER), $(call check_def,LEVEL)
# CHECK_DEF_LEVEL names another routed DEF of a level, such as an ECO's.
stage_dir = $(CHECK_DIR)/$(CHECK_STAGE_$1)
check_netlist = $(if $(CHECK_STAGE_$1),$(stage_dir)/$1.v,$(SIGNOFF_OUT_$1)/layout/final.v)
check_spef = $(if $(CHECK_STAGE_$1),$(stage_dir)/$1.spef,$(SIGNOFF_OUT_$1)/parasitics/$2.spef)
check_def = $(or $(CHECK_DEF_$1),build/$1/$(or $(CHECK_STAGE_$1),final).def)
corner_libs = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$1.lib \
    $(foreach ram,$(sort $(LANE_STATS_RAM) $(TOP_LINEBUF_RAM)),$(call ram_lib,$(ram)))

# ESTIMATED PARASITICS
# $(call stage_estimate,BLOCK,STAGE,LIBS): the stage's database is no
# prerequisite, so the checks never start the layout flow. The estimate is made
# again whenever the database is newer.
define stage_estimate
$(CHECK_DIR)/$2/$1.v $(CHECK_DIR)/$2/$1.spef &: FORCE
	@mkdir -p $(CHECK_DIR)/$2
	@if [ -f $(CHECK_DIR)/$2/$1.spef ] && [ ! build/$1/$2.odb -nt $(CHECK_DIR)/$2/$1.spef ] \
	    && [ ! scripts/stage_parasitics.tcl -nt $(CHECK_DIR)/$2/$1.spef ]; then exit 0; fi; \
	rm -f $(CHECK_DIR)/$2/$1.v $(CHECK_DIR)/$2/$1.spef; \
	echo "estimating parasitics of build/$1/$2.odb"; \
	DB=build/$1/$2.odb LIBS="$3" RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl NETLIST=$(CHECK_DIR)/$2/$1.v \
	    SPEF=$(CHECK_DIR)/$2/$1.spef $(PNR) scripts/stage_parasitics.tcl > $(CHECK_DIR)/$2/$1.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/$2/$1.log; rm -f $(CHECK_DIR)/$2/$1.spef; exit 1; }
endef

$(if $(CHECK_STAGE_$(LANE)),$(eval $(call stage_estimate,$(LANE),$(CHECK_STAGE_$(LANE)),$$(LANE_LIBS))))
$(if $(CHECK_STAGE_$(TOP)),$(eval $(call stage_estimate,$(TOP),$(CHECK_STAGE_$(TOP)),$$(TOP_LIBS))))

# SESSIONS
# $(call check_session,SCRIPT,NAME,ENVIRONMENT): the script writes its figures
# and verdicts to NAME.rpt, which is shown, and the tool's messages to NAME.log.
# A session that ends before its closing count has failed.
check_session = { rm -f $(CHECK_DIR)/$2.rpt; status=0; \
    $3 REPORT=$(CHECK_DIR)/$2.rpt $(PNR) scripts/$1.tcl > $(CHECK_DIR)/$2.log 2>&1 || status=$$?; \
    cat $(CHECK_DIR)/$2.rpt 2> /dev/null || true; \
    if ! grep -qE 'items, [0-9]+ failed$$' $(CHECK_DIR)/$2.rpt 2> /dev/null; then \
        tail -n 20 $(CHECK_DIR)/$2.log; echo "$2 stopped before its verdict"; status=1; fi; \
    [ $$status -eq 0 ]; }

# $(call bad_session,SCRIPT,NAME,ENVIRONMENT,EXPECTED): the script must fail on
# a broken input, and on every item that the EXPECTED file lists.
bad_session = { rm -f $(CHECK_DIR)/$2.rpt; \
    if $3 REPORT=$(CHECK_DIR)/$2.rpt $(PNR) scripts/$1.tcl > $(CHECK_DIR)/$2.log 2>&1; then \
        echo "$2: the check passed a broken input"; exit 1; fi; \
    echo "$2, broken on purpose:"; \
    grep '^FAIL' $(CHECK_DIR)/$2.rpt 2> /dev/null | sed 's/^/    /' || true; \
    while read -r item; do \
        grep -q "^FAIL $$item" $(CHECK_DIR)/$2.rpt 2> /dev/null \
            || { echo "$2: not caught: $$item"; exit 1; }; \
    done < $4; }

# $(call flat_inputs,CORNER,MODE): MODE is func or shift, and func when left out
# The partition's func constraints hold its budget set.
LANE_SDC_func := $(SDC_$(LANE))
LANE_SDC_shift := $(SHIFT_SDC_$(LANE))
TOP_SDC_func := $(SDC_$(TOP))
TOP_SDC_shift := $(SHIFT_SDC_$(TOP))
flat_inputs = $(LEVEL_NAMES) STATS_MACRO=$(LANE_STATS_RAM) \
    LANE_NETLIST=$(call check_netlist,$(LANE)) LANE_SPEF=$(call check_spef,$(LANE),$1) \
    TOP_NETLIST=$(call check_netlist,$(TOP)) TOP_SPEF=$(call check_spef,$(TOP),$1) \
    LANE_SDC=$(LANE_SDC_$(or $2,func)) TOP_SDC=$(TOP_SDC_$(or $2,func)) LIBS="$(call corner_libs,$1)" \
    CORNER=$1 MODE=$(or $2,func)
stage_inputs = $(foreach level,$(LANE) $(TOP),$(if $(CHECK_STAGE_$(level)),$(call check_netlist,$(level))))

# FLAT TIMING
# Both modes at both corners: setup counts at the slow one and hold at the fast one.
flat-timing: $(stage_inputs) check-flat-timing-bad
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	    $(call check_session,flat_timing,flat_timing_func_$$corner,$(call flat_inputs,$$corner,func)) || failed=1; \
	    $(call check_session,flat_timing,flat_timing_shift_$$corner,$(call flat_inputs,$$corner,shift)) || failed=1; \
	done; \
	exit $$failed

# CLOCK TREE
check-clock: $(stage_inputs) check-clock-bad
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(call check_session,clock_insertion,clock_$(SLOW_CORNER),ROLE=slow $(call flat_inputs,$(SLOW_CORNER)) \
	    SPARES_USED="$(SPARES_USED_$(TOP))") || failed=1; \
	$(call check_session,clock_insertion,clock_$(FAST_CORNER),ROLE=fast $(call flat_inputs,$(FAST_CORNER)) \
	    SPARES_USED="$(SPARES_USED_$(TOP))") || failed=1; \
	exit $$failed

# UTILIZATION AND CHANNELS
lane_views = LEFS="$(TECH_LEF) $(LANE_LEFS)" DEF=$1 LANE_DESIGN=$(LANE)
top_views = LEFS="$(TECH_LEF) $(TOP_LEFS)" DEF=$1 LANE_DESIGN=$(LANE)

check-utilization: check-utilization-bad
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(call check_session,check_utilization,utilization_$(LANE),$(call lane_views,$(call check_def,$(LANE)))) \
	    || failed=1; \
	$(call check_session,check_utilization,utilization_$(TOP),$(call top_views,$(call check_def,$(TOP)))) \
	    || failed=1; \
	exit $$failed

# BROKEN INPUTS
# Each check is first run on an input broken on purpose, and must fail there.
LATE_CASE := tests/cases/lane_clock_late
UTILIZATION_CASE := tests/cases/utilization_bad
BAD_DIR := $(CHECK_DIR)/bad
LATE_NETLIST := $(BAD_DIR)/$(LANE)_late.v
NO_MACRO_DEF := $(BAD_DIR)/$(LANE)_no_macro.def
WIDE_DEF := $(BAD_DIR)/$(TOP)_wide.def
late_inputs = $(call flat_inputs,$(SLOW_CORNER)) LANE_NETLIST=$(LATE_NETLIST)
no_macro_views = $(call lane_views,$(NO_MACRO_DEF))
wide_views = $(call top_views,$(WIDE_DEF))

$(LATE_NETLIST): $(stage_inputs) FORCE
	@mkdir -p $(BAD_DIR)
	LIBS="$(call corner_libs,$(SLOW_CORNER))" NETLIST=$(call check_netlist,$(LANE)) BAD_NETLIST=$@ $(LEVEL_NAMES) \
	    $(PNR) $(LATE_CASE)/delay.tcl > $(BAD_DIR)/$(LANE)_late.log 2>&1 \
	    || { tail -n 20 $(BAD_DIR)/$(LANE)_late.log; exit 1; }
	@grep '^delayed' $(BAD_DIR)/$(LANE)_late.log

check-flat-timing-bad: $(LATE_NETLIST)
	@$(call bad_session,flat_timing,bad/flat_timing,$(late_inputs),$(LATE_CASE)/flat_timing.expected)

check-clock-bad: $(LATE_NETLIST)
	@$(call bad_session,clock_insertion,bad/clock,ROLE=slow $(late_inputs),$(LATE_CASE)/clock_insertion.expected)

check-utilization-bad:
	@mkdir -p $(BAD_DIR)
	$(call lane_views,$(call check_def,$(LANE))) BAD_DEF=$(NO_MACRO_DEF) \
	    $(PNR) $(UTILIZATION_CASE)/lost_macro.tcl > $(BAD_DIR)/lost_macro.log 2>&1 \
	    || { tail -n 20 $(BAD_DIR)/lost_macro.log; exit 1; }
	$(call top_views,$(call check_def,$(TOP))) BAD_DEF=$(WIDE_DEF) \
	    $(PNR) $(UTILIZATION_CASE)/wide_channel.tcl > $(BAD_DIR)/wide_channel.log 2>&1 \
	    || { tail -n 20 $(BAD_DIR)/wide_channel.log; exit 1; }
	@$(call bad_session,check_utilization,bad/lost_macro,$(no_macro_views),$(UTILIZATION_CASE)/lost_macro.expected)
	@$(call bad_session,check_utilization,bad/wide_channel,$(wide_views),$(UTILIZATION_CASE)/wide_channel.expected)

# The broken copy of the top slows every fe_ output of u_lane3, and feeds the
# lane's scan_in[0] from the net ahead of its retiming flop.
BUDGET_CASE := tests/cases/port_budgets_bad
BUDGET_NETLIST := $(BAD_DIR)/$(TOP)_budgets.v
budget_bad_inputs = $(call flat_inputs,$(SLOW_CORNER),$1) TOP_NETLIST=$(BUDGET_NETLIST)

$(BUDGET_NETLIST): $(stage_inputs) FORCE
	@mkdir -p $(BAD_DIR)
	LIBS="$(call corner_libs,$(SLOW_CORNER)) $(LANE_SLOW_LIB)" NETLIST=$(call check_netlist,$(TOP)) BAD_NETLIST=$@ \
	    $(LEVEL_NAMES) $(PNR) $(BUDGET_CASE)/break.tcl > $(BAD_DIR)/$(TOP)_budgets.log 2>&1 \
	    || { tail -n 20 $(BAD_DIR)/$(TOP)_budgets.log; exit 1; }
	@grep -e '^delayed' -e '^bypassed' $(BAD_DIR)/$(TOP)_budgets.log

check-port-budgets-bad: $(BUDGET_NETLIST)
	@$(call bad_session,port_budgets,bad/port_budgets_func,$(call budget_bad_inputs,func),$(BUDGET_CASE)/func.expected)
	@$(call bad_session,port_budgets,bad/port_budgets_shift,$(call budget_bad_inputs,shift),$(BUDGET_CASE)/shift.expected)

.PHONY: flat-timing check-clock check-utilization check-flat-timing-bad check-clock-bad check-utilization-bad \
    check-port-budgets-bad

# PORT BUDGETS
# The outside delay that the top takes on each port group of the partition,
# from the flat design, against the partition's budget set of each mode.
port-budgets: $(stage_inputs) check-port-budgets-bad
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(call check_session,port_budgets,port_budgets_func,$(call flat_inputs,$(SLOW_CORNER),func)) || failed=1; \
	$(call check_session,port_budgets,port_budgets_shift,$(call flat_inputs,$(SLOW_CORNER),shift)) || failed=1; \
	exit $$failed

.PHONY: port-budgets

# REPAIR CELLS
# The cells that the layout adds to the synthesized top, tap, fill, decap and
# antenna diodes aside. Release 1.2 allows half the 8,344 of release 1.1.1's
# top (the ECO layout of run release-1.1.1). The derivative's top allows its
# first routed layout's 6,492 (run c8-1) plus 5%, as its cell area goal does.
REPAIR_CELLS_MAX_nene_rx := 4172
REPAIR_CELLS_MAX_nene_rx_c8 := 6817
REPAIR_CELLS_MAX := $(REPAIR_CELLS_MAX_$(TOP))
REPAIR_NETLISTS ?= build/$(TOP)/synth/$(TOP).v
REPAIR_CASE := tests/cases/repair_cells_bad
REPAIR_BAD_DEF := $(BAD_DIR)/$(TOP)_repair_cells.def
repair_cells = python3 scripts/repair_cells.py $1 $(REPAIR_NETLISTS) --max $(REPAIR_CELLS_MAX)

check-repair-cells: check-repair-cells-bad
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call repair_cells,$(call check_def,$(TOP))) > $(CHECK_DIR)/repair_cells.rpt || status=$$?; \
	cat $(CHECK_DIR)/repair_cells.rpt; \
	exit $$status

# The broken copy holds one hold buffer more than the maximum on top of the
# layout's own cells, so it fails whatever the layout's count.
$(REPAIR_BAD_DEF): FORCE
	@mkdir -p $(BAD_DIR)
	python3 $(REPAIR_CASE)/add_cells.py $(call check_def,$(TOP)) $@ $$(($(REPAIR_CELLS_MAX) + 1))

check-repair-cells-bad: $(REPAIR_BAD_DEF)
	@if $(call repair_cells,$<) > $(BAD_DIR)/repair_cells.rpt; then \
	    echo "repair_cells_bad: the check passed a broken input"; exit 1; fi; \
	missed=0; \
	while read -r line; do \
	    grep -qF "$$line" $(BAD_DIR)/repair_cells.rpt || { echo "repair_cells_bad: not caught: $$line"; missed=1; }; \
	done < $(REPAIR_CASE)/expected; \
	[ $$missed -eq 0 ] && echo "repair_cells_bad: failed as expected"

.PHONY: check-repair-cells check-repair-cells-bad

# GRADE
# Every core clock period that the product's design descriptions or goals
# state equals the grade's, and the broken copies, which state another or
# none, fail.
GRADE_FILES := $(foreach level,$(LANE) $(TOP),designs/$(level).json signoff/$(level).toml)
GRADE_CASE := tests/cases/grade_bad
check_grade = python3 scripts/check_grade.py $(GRADE) $1

check-grade: check-grade-bad
	@$(call check_grade,$(GRADE_FILES))

check-grade-bad:
	@mkdir -p $(BAD_DIR)
	@if $(call check_grade,$(GRADE_CASE)/nene_rx.json $(GRADE_CASE)/nene_rx.toml) > $(BAD_DIR)/grade.rpt; then \
	    echo "grade_bad: the check passed a broken input"; exit 1; fi; \
	missed=0; \
	while read -r line; do \
	    grep -qF "$$line" $(BAD_DIR)/grade.rpt || { echo "grade_bad: not caught: $$line"; missed=1; }; \
	done < $(GRADE_CASE)/expected; \
	[ $$missed -eq 0 ] && echo "grade_bad: failed as expected"

.PHONY: check-grade check-grade-bad

# AXI RESET
# On the synthesized top, whose partitions are black boxes, no flop, latch,
# clock gate or memory outside the cells that s_axi_aresetn clears or sets at
# once may have one of them in the logic cone of a data or enable pin, except
# the first stage of a synchronizer and the flop that decides whether a write
# acts. That flop is one, samples the synchronizer, and feeds only flops on
# its own clock. No flop but the synchronizer samples the port itself.
# Outside the AXI reset's cells, only the slave's write registers may load
# from the write address, data and strobe ports, and they load with the
# internal ready. The broken netlist has the interface of before, whose
# handshake flops were cleared at once and drove load enables of flops
# outside the AXI reset, and whose register file loaded straight from the
# data port, with one fault of each later rule added.
AXI_RESET_NETLIST := build/$(TOP)/synth/$(TOP).v
AXI_RESET_CASE := tests/cases/axi_reset_bad
axi_reset_inputs = NETLIST=$1 DESIGN=$2 LIBS="$(CELL_LIB) $(call ram_lib,$(TOP_LINEBUF_RAM))" BLACK_BOXES=$(LANE)

check-axi-reset: $(AXI_RESET_NETLIST) check-axi-reset-bad
	@mkdir -p $(CHECK_DIR)
	@$(call check_session,check_axi_reset,axi_reset,$(call axi_reset_inputs,$<,$(TOP)))

check-axi-reset-bad:
	@mkdir -p $(BAD_DIR)
	@$(call bad_session,check_axi_reset,bad/axi_reset, \
	    $(call axi_reset_inputs,$(AXI_RESET_CASE)/axi_reset_bad.v,axi_reset_bad),$(AXI_RESET_CASE)/expected)

.PHONY: check-axi-reset check-axi-reset-bad

# SPARE CELLS
# Each level at the end of its placement, whose spare list the final layout
# must still hold, and on the final layout.
SPARE_CASE := tests/cases/spares_bad
SPARE_BAD_DB := $(BAD_DIR)/$(LANE)_spares.odb
spare_inputs = STAGE=check NETLIST=$(NETLIST_$1) SDC=$(SDC_$1) SETUP=flow/$1/setup.tcl DB=$2

# SPARE_LAYOUT_BLOCK names another final layout of a level, such as an ECO's,
# and SPARES_USED_BLOCK the spares that it put to use.
$(foreach level,$(LANE) $(TOP),$(eval SPARE_LAYOUT_$(level) ?= build/$(level)/final))
spare_level = $(call check_session,check_spares,spares_placed_$1,$(call spare_inputs,$1,build/$1/2_3_place_detail.odb) \
        LIST_OUT=$(CHECK_DIR)/spares_$1.list) || failed=1; \
    $(call check_session,check_spares,spares_$1,$(call spare_inputs,$1,$(SPARE_LAYOUT_$1).odb) \
        DEF=$(SPARE_LAYOUT_$1).def PLACED_LIST=$(CHECK_DIR)/spares_$1.list SPARES_USED="$(SPARES_USED_$1)") || failed=1;

check-spares: check-spares-bad
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(call spare_level,$(LANE)) \
	$(call spare_level,$(TOP)) \
	exit $$failed

# The broken copy of the partition's detail-placed database keeps three
# clusters, one of them with a resized NAND2 and one with a used inverter,
# and its routing is a net with a wire on li1.
check-spares-bad: build/$(LANE)/2_3_place_detail.odb
	@mkdir -p $(BAD_DIR)
	@$(call check_session,check_spares,bad/spares_good,$(call spare_inputs,$(LANE),$<) \
	    LIST_OUT=$(BAD_DIR)/spares_good.list) > /dev/null \
	    || { echo "spares_bad: $< fails the spare check itself, so a broken copy of it proves nothing"; exit 1; }
	$(call spare_inputs,$(LANE),$<) BAD_DB=$(SPARE_BAD_DB) $(PNR) $(SPARE_CASE)/break.tcl \
	    > $(BAD_DIR)/spares_break.log 2>&1 || { tail -n 20 $(BAD_DIR)/spares_break.log; exit 1; }
	@$(call bad_session,check_spares,bad/spares,$(call spare_inputs,$(LANE),$(SPARE_BAD_DB)) \
	    PLACED_LIST=$(BAD_DIR)/spares_good.list DEF=$(SPARE_CASE)/li1_wire.def,$(SPARE_CASE)/expected)

.PHONY: check-spares check-spares-bad

# SPARE REACH
# The figures from which the plan derives the reach of the spares: the delay
# of a detour through each kind of spare, and the setup slack at the
# registers of each routed level.
SPARE_REACH_DIR := $(CHECK_DIR)/spare_reach
SLOW_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

spare-reach:
	@mkdir -p $(SPARE_REACH_DIR)
	OUT_DIR=$(SPARE_REACH_DIR) $(PNR) scripts/spare_reach.tcl > $(SPARE_REACH_DIR)/reach.log 2>&1 \
	    || { tail -n 20 $(SPARE_REACH_DIR)/reach.log; exit 1; }
	LIBS="$(call corner_libs,$(SLOW_CORNER))" DB=build/$(LANE)/final.odb SDC=$(SDC_$(LANE)) RULES=$(SLOW_RULES) \
	    REPORT=$(SPARE_REACH_DIR)/slack_$(LANE).txt $(PNR) scripts/endpoint_slack.tcl \
	    > $(SPARE_REACH_DIR)/slack_$(LANE).log 2>&1 || { tail -n 20 $(SPARE_REACH_DIR)/slack_$(LANE).log; exit 1; }
	LIBS="$(call corner_libs,$(SLOW_CORNER)) $(LANE_SLOW_LIB)" DB=build/$(TOP)/final.odb SDC=$(SDC_$(TOP)) \
	    RULES=$(SLOW_RULES) REPORT=$(SPARE_REACH_DIR)/slack_$(TOP).txt $(PNR) scripts/endpoint_slack.tcl \
	    > $(SPARE_REACH_DIR)/slack_$(TOP).log 2>&1 || { tail -n 20 $(SPARE_REACH_DIR)/slack_$(TOP).log; exit 1; }
	@cat $(SPARE_REACH_DIR)/reach.txt $(SPARE_REACH_DIR)/slack_$(LANE).txt $(SPARE_REACH_DIR)/slack_$(TOP).txt

.PHONY: spare-reach
