# synthesis for the functional eco of release 1.1
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LOGIC_DIR := $(ECO_BUILD)/logic
ECO_LOGIC_MODULES := engine_follow follower_table_eco manager_late_drop
ECO_LOGIC_NETLISTS := $(foreach module,$(ECO_LOGIC_MODULES),$(ECO_LOGIC_DIR)/$(module)/$(module).v)

# routed repair of the eco stage
ECO_FUNCTION_REPAIR_HOOK := tools/hooks/eco_function_repair.tcl
export ECO_FUNCTION_REPAIR_HOOK

.PHONY: eco-synth eco-logic

# the patched rtl, as a whole, with the release's script: the reference of the eco netlist
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/.patched eco/design.json constraints/func.sdc tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$(LIB_FILES)" \
	  SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	  $(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	! grep -E '\b(DFFHQx4|DFFLQN?x[0-9]|SDF[HL]x[0-9])_ASAP7_75t_' $@

# the changed logic alone, the cells that the eco places; the follower table is the patched rtl's own module
eco-logic: $(ECO_LOGIC_NETLISTS)

define eco_logic_rule
$(ECO_LOGIC_DIR)/$(1)/$(1).v: eco/logic/$(1).sv eco/logic/$(1).sdc $(ECO_SRC)/.patched tools/synth_eco_logic.tcl
	rm -rf $(ECO_LOGIC_DIR)/$(1)
	mkdir -p $(ECO_LOGIC_DIR)/$(1)
	TOP=$(1) SYNTH_DIR=$(ECO_LOGIC_DIR)/$(1) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$$(LIB_FILES)" \
	  SYNTH_FILES="$(ECO_SRC)/rtl/rlc_pkg.sv $(ECO_SRC)/rtl/follower_table.sv eco/logic/$(1).sv" SYNTH_SDC=eco/logic/$(1).sdc \
	  $(GATESYN) tools/synth_eco_logic.tcl > $(ECO_LOGIC_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(ECO_LOGIC_DIR)/$(1)/synth.log; exit 1; }
	grep 'FLOW-040' $(ECO_LOGIC_DIR)/$(1)/synth.log
endef

$(foreach module,$(ECO_LOGIC_MODULES),$(eval $(call eco_logic_rule,$(module))))

# the eco layout's netlist against the synthesis of the patched rtl, which eco-equivalence-synthesis proves
# equal to that rtl; the two netlists share every register name, so the check needs no stage hints.
# the macros' boxes come from a reference of the patched rtl
ECO_EQ_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/eqcheck_eco

.PHONY: eco-equivalence

eco-equivalence: $(ECO_SRC)/.patched $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in $(ECO_EQ_DIR)/boxes
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --threads $(TOOL_THREADS) --remove-port scan_out \
	  -o $(ECO_EQ_DIR)/boxes/ref.v $(ECO_RTL_FILES) > $(ECO_EQ_DIR)/ref.log 2>&1 || { tail -30 $(ECO_EQ_DIR)/ref.log; exit 1; }
	cp $(ECO_EQ_DIR)/boxes/ref.v.boxes $(ECO_EQ_DIR)/in/ref.v.boxes
	python3 tools/remove_ports.py $(ECO_SYNTH_NETLIST) $(ECO_EQ_DIR)/in/ref.v scan_out
	python3 tools/remove_ports.py $(ECO_FLOW)/final.v $(ECO_EQ_DIR)/in/netlist.v scan_out
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(TOOL_THREADS)|g" -e "s|@LIBS@|$(EQ_LIB_LIST)|" \
	  -e "s|@CONSTANTS@|{scan_en: 0}|" -e "/^hints:/d" tools/eqcheck.job > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -v 'search is at work' eqcheck.log | tail -20; exit $$status
