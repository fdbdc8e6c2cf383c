# synthesis for the functional eco of release 1.1
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LOGIC_DIR := $(ECO_BUILD)/logic
ECO_LOGIC_MODULES := engine_follow follower_table_eco manager_late_drop
ECO_LOGIC_NETLISTS := $(foreach module,$(ECO_LOGIC_MODULES),$(ECO_LOGIC_DIR)/$(module)/$(module).v)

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
