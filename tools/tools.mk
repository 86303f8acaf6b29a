THREADS ?= 4
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYN := gatesyn
PNR_TOOL := laypnr
PNR := ROUTER_HOOKS=$(TOOLS_DIR)/router.tcl $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
SIM := poppy sim --threads $(THREADS) -j $(THREADS)
EQ := eqcheck

EQ_BUDGET_S ?= 3600

# $(call synth_run,TOP,RTL,SDC,LIBS,TECH_LEF,LEFS,BLACKBOXES,OUT_DIR,INCLUDE_DIRS)
# The netlist is written last, so a run that stops early leaves none behind.
define synth_run
	rm -rf $8/stages $8/$1.v
	mkdir -p $8
	SYNTH_BLOCK=$1 SYNTH_RTL="$2" SYNTH_SDC=$3 SYNTH_LIBS="$4" SYNTH_TECH_LEF=$5 SYNTH_LEFS="$6" \
	    SYNTH_BLACKBOXES="$7" SYNTH_OUT=$8 SYNTH_INCLUDES="$9" THREADS=$(THREADS) \
	    $(SYN) $(TOOLS_DIR)/synth.tcl > $8/synth.log 2>&1 || { tail -n 30 $8/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|\[FLOW-04[0-2]\]' $8/synth.log || true
endef

# $(call eq_run,TOP,RTL,NETLIST,STAGES,LIBS,BLACKBOXES,WORK_DIR,INCLUDE_DIRS)
# The checker refuses paths through a link and inputs in its own folder, so it runs in the
# real folder with every input copied one level below. Scan outputs are taken off both sides
# and scan_en is held at 0, because the chains are stitched after synthesis.
define eq_run
	rm -rf $7/in $7/job.yaml $7/eq.log $7/report.json $7/passed
	mkdir -p $7/in
	$(SYN) ref --top $1 $(addprefix --lib ,$5) $(addprefix --blackbox ,$6) $(addprefix -I ,$8) --remove-port scan_out \
	    --findings $7/in/ref.found -o $7/in/ref.v $2 > $7/ref.log 2>&1 || { tail -n 30 $7/ref.log; exit 1; }
	python3 $(TOOLS_DIR)/drop_ports.py $3 $7/in/net.v $1 scan_out
	cp -rL $4 $7/in/stages
	sed -e 's|@TOP@|$1|g' -e "s|@LIBS@|$(foreach lib,$5,'$(realpath $(lib))',)|" -e 's|,]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' $(TOOLS_DIR)/eq_job.yaml > $7/job.yaml
	cd "$$(readlink -f $7)" && $(EQ) --config job.yaml > eq.log 2>&1 || { tail -n 30 eq.log; exit 1; }
	grep -m1 'Verdict:' $7/eq.log | tee $7/passed
endef

tools-check:
	@for tool in $(firstword $(SYN)) $(PNR_TOOL) $(firstword $(SIM)) $(firstword $(EQ)); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

.PHONY: tools-check
