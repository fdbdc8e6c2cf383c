# tool commands
TOOL_THREADS ?= 4
GATESYN := gatesyn
EQCHECK := eqcheck
POPPY := poppy
PNR := laypnr

# routed repair of the eco stage
ECO_REPAIR_HOOK := tools/hooks/eco_repair.tcl
export ECO_REPAIR_HOOK

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
# kit cells that the rtl instantiates; sign-off brings its own models of them
CELL_MODELS := $(wildcard tb/cells/*.sv)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: synth equivalence eqcheck sim sim-all

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

# the netlist must hold no flop without a scan twin, since layout swaps every flop for a scan flop
$(SYNTH_NETLIST): design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$(LIB_FILES)" \
	  SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep -E '\b(DFFHQx4|DFFLQN?x[0-9]|SDF[HL]x[0-9])_ASAP7_75t_' $@
	grep -E 'Note: \[(FLOW-04[0-6]|PROOF-001|SEQ-011)\]' $(SYNTH_DIR)/synth.log || true

# equivalence of a netlist with the rtl; the checker refuses linked paths and inputs in its own folder
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(LIB_FILES),'$(lib)')))

# layout netlists (EQ_SCAN=1) hold scan flops and stitched chains: scan_en is held low and the
# chain outputs are taken off both sides
EQ_SCAN ?= 0
EQ_SCAN_OUTPUTS := scan_out
ifeq ($(EQ_SCAN),1)
EQ_REF_OPTIONS := $(foreach port,$(EQ_SCAN_OUTPUTS),--remove-port $(port))
EQ_COPY_NETLIST = python3 tools/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(EQ_SCAN_OUTPUTS)
EQ_CONSTANTS := -e "s|@CONSTANTS@|{scan_en: 0}|"
else
EQ_REF_OPTIONS :=
EQ_COPY_NETLIST = cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
EQ_CONSTANTS := -e "/@CONSTANTS@/d"
endif

equivalence eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --threads $(TOOL_THREADS) $(EQ_REF_OPTIONS) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -30 $(EQ_DIR)/ref.log; exit 1; }
	$(EQ_COPY_NETLIST)
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(TOOL_THREADS)|g" -e "s|@LIBS@|$(EQ_LIB_LIST)|" $(EQ_CONSTANTS) \
	  tools/eqcheck.job > $(EQ_DIR)/job.yaml
	sed -n 's/^# the job needs //p' $(EQ_DIR)/in/hints/hints.lec | while read -r need; do \
	  grep -qxF "$$need" $(EQ_DIR)/job.yaml || { echo "the equivalence job lacks '$$need', which the hints ask for"; exit 1; }; \
	done
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -v 'search is at work' eqcheck.log | tail -20; exit $$status

# testbench in the simulator, one run a call: make sim RUN="+test=workload"
RUN ?= +test=workload
SEED ?= 1

sim:
	$(POPPY) sim --top rlc_ul_tb --seed $(SEED) --threads $(TOOL_THREADS) --timescale 1ns/1ps \
	  $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) $(RUN)

sim-all:
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	  while read -r run; do $(MAKE) --no-print-directory sim RUN="$$run" || exit 1; done
