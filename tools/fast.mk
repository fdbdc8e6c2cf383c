# the 1228.8 MHz grade of release 1.1: its sources and synthesis
FAST_BUILD ?= $(BUILD)/fast
FAST_SRC := $(FAST_BUILD)/src
FAST_RTL_PATCH ?= fast/rtl.patch
FAST_PATCHES = eco/rtl.patch eco/tb.patch fast/tb.patch $(FAST_RTL_PATCH)
FAST_RTL_FILES = $(subst build/fast/,$(FAST_BUILD)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["files"]))'))
FAST_SDC := fast/constraints/func.sdc
FAST_SHIFT_SDC := constraints/shift.sdc
FAST_SYNTH_DIR := $(FAST_BUILD)/synth
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_SYNTH_EFFORT ?= high

.PHONY: fast-src fast-synth fast-equivalence-synthesis

# release 1.1's sources with the eco's patches, then the grade's
fast-src: $(FAST_SRC)/.patched

$(FAST_SRC)/.patched: $(FAST_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/gate/*.sv)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r rtl tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

fast-synth: $(FAST_SYNTH_NETLIST)

$(FAST_SYNTH_NETLIST): $(FAST_SRC)/.patched fast/design.json $(FAST_SDC) tools/synth.tcl
	rm -rf $(FAST_SYNTH_DIR)
	mkdir -p $(FAST_SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$(LIB_FILES)" \
	  SYNTH_FILES="$(FAST_RTL_FILES)" SYNTH_SDC=$(FAST_SDC) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) \
	  $(GATESYN) tools/synth.tcl > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	! grep -E '\b(DFFHQx4|DFFLQN?x[0-9]|SDF[HL]x[0-9])_ASAP7_75t_' $@
	grep -E 'Note: \[(FLOW-04[0-6]|PROOF-001|SEQ-011)\]' $(FAST_SYNTH_DIR)/synth.log || true

# the grade's synthesis against the grade's rtl
fast-equivalence-synthesis: $(FAST_SRC)/.patched $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equivalence RTL_FILES="$(FAST_RTL_FILES)" EQ_NETLIST=$(FAST_SYNTH_NETLIST) \
	  EQ_HINTS=$(FAST_SYNTH_DIR)/hints EQ_DIR=$(shell mkdir -p $(FAST_BUILD) && readlink -f $(FAST_BUILD))/eqcheck
