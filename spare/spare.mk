# release 2.1: the 1228.8 MHz grade's netlist laid out again with spare cells, in its own build folder
# synthesis, constraints, settings and floorplan additions are the grade's; the spare stage is added
SPARE_BUILD ?= $(BUILD)/spare
SPARE_FLOW := $(SPARE_BUILD)/flow
SPARE_FLOW_THREADS := 8
SPARE_SETTINGS ?= spare/settings.tcl
SPARE_FLOW_VARS = FLOW_BUILD=$(SPARE_FLOW) NETLIST=$(FAST_SYNTH_NETLIST) SDC_FILE=$(FAST_SDC) \
  SHIFT_SDC_FILE=$(FAST_SHIFT_SDC) GRADE_SETTINGS=$(SPARE_SETTINGS) GRADE_FLOORPLAN=fast/flow/floorplan.tcl \
  GRADE_FLOORPLAN_DATA=fast/flow/release_pins.txt GRADE_SPARES=spare/spares.tcl GRADE_SPARE_PLAN=spare/plan.tcl \
  FLOW_THREADS=$(SPARE_FLOW_THREADS)

.PHONY: spare-floorplan spare-place spare-cts spare-route spare-eco spare-final spare-gds spare-checks \
  spare-final-checks spare-flow-results spare-link-path

spare-floorplan spare-place spare-cts spare-route spare-eco spare-final spare-gds: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(SPARE_FLOW_VARS) $(patsubst spare-%,%,$@)

spare-checks spare-final-checks spare-flow-results spare-link-path: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(SPARE_FLOW_VARS) $(patsubst spare-%,%,$@)

# the grade's tests on release 2.1's final netlist: scan shift and four-state runs with the grade's benches
# and clocks, and its equivalence with the grade's rtl
SPARE_SIM_VARS = SIM_NETLIST=$(SPARE_FLOW)/final.v SIM_BUILD=$(SPARE_BUILD)/netlist_sim SIM_GATE_TB=$(FAST_SRC)/tb/gate \
  SIM_PLUSARGS="+period_ns=0.8138 +l2_period_ns=1.8084"

.PHONY: spare-gate-runs spare-equivalence spare-views spare-view-checks spare-view-check-tests spare-lef-pins \
  spare-ir-estimate

spare-gate-runs: $(FAST_SRC)/.patched
	$(MAKE) --no-print-directory $(SPARE_SIM_VARS) scan-shift four-state

spare-equivalence: $(FAST_SRC)/.patched $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equivalence RTL_FILES="$(FAST_RTL_FILES)" EQ_NETLIST=$(SPARE_FLOW)/final.v EQ_SCAN=1 \
	  EQ_HINTS=$(FAST_SYNTH_DIR)/hints EQ_DIR=$(shell mkdir -p $(SPARE_BUILD) && readlink -f $(SPARE_BUILD))/equivalence_final

# views of release 2.1, and its pins against those of release 1.1
spare-views spare-view-checks spare-view-check-tests: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(SPARE_FLOW_VARS) VIEWS_DIR=$(SPARE_BUILD)/views $(patsubst spare-%,%,$@)

spare-lef-pins: spare-views
	python3 scripts/compare_lef_pins.py --reference $(ECO_BUILD)/views/$(TOP).lef --lef $(SPARE_BUILD)/views/$(TOP).lef \
	  --top $(TOP)

# static drop with each macro at its own power, from the power group of the full sign-off run
SPARE_IR_POWER ?= $(BUILD)/signoff/spare_full
SPARE_IR_CONFIG ?= signoff/rlc_ul_spare.toml

spare-ir-estimate:
	$(MAKE) --no-print-directory $(SPARE_FLOW_VARS) IR_ESTIMATE_POWER=$(SPARE_IR_POWER) \
	  IR_ESTIMATE_CONFIG=$(SPARE_IR_CONFIG) ir-estimate

# the spare cells on the final layout against the plan and the spare stage's places, and the
# arrivals of scan_clk in shift, which drives both trees
SPARE_LEFS = $(SPARE_FLOW)/tech/asap7_tech_m7.lef $(SC_LEFS) $(MACRO_LEFS)
SPARE_CHECK = python3 scripts/check_spares.py --lef $(SPARE_LEFS) --plan spare/plan.tcl \
  --stage-report $(SPARE_FLOW)/reports/spares.txt
SHIFT_CLOCK_LIMITS := --limit scan_clk 350 30

.PHONY: spare-spare-checks spare-spare-check-tests

spare-spare-checks: flow/clock_figures_shift.tcl
	test -f $(SPARE_FLOW)/final.def
	$(SPARE_CHECK) --def $(SPARE_FLOW)/final.def
	rm -f $(SPARE_FLOW)/reports/clock_shift_summary.txt
	$(SPARE_FLOW_VARS) $(PNR) -exit -no_init -threads $(SPARE_FLOW_THREADS) flow/clock_figures_shift.tcl \
	  > $(SPARE_FLOW)/logs/6_clock_figures_shift.log 2>&1 || { tail -20 $(SPARE_FLOW)/logs/6_clock_figures_shift.log; exit 1; }
	python3 scripts/check_clock_tree.py --summary $(SPARE_FLOW)/reports/clock_shift_summary.txt $(SHIFT_CLOCK_LIMITS)

spare-spare-check-tests: scripts/bad_spares.py
	test -f $(SPARE_FLOW)/final.def
	rm -rf $(SPARE_BUILD)/bad_spares
	python3 scripts/bad_spares.py --def $(SPARE_FLOW)/final.def --output $(SPARE_BUILD)/bad_spares
	$(SPARE_CHECK) --def $(SPARE_BUILD)/bad_spares/good.def > $(SPARE_BUILD)/bad_spares/good.log
	for bad in moved resized removed output_used input_untied tie_shared flop_unclocked; do \
	  if $(SPARE_CHECK) --def $(SPARE_BUILD)/bad_spares/$$bad.def > $(SPARE_BUILD)/bad_spares/$$bad.log 2>&1; then \
	    echo "spare check passed on $$bad"; exit 1; fi; \
	  grep -m1 '^FAIL' $(SPARE_BUILD)/bad_spares/$$bad.log | sed "s/^/$$bad: /"; \
	done
	printf 'clock_scan_clk_pins 23600\nclock_scan_clk_insertion_ps 300.0\nclock_scan_clk_skew_ps 33.7\n' \
	  > $(SPARE_BUILD)/bad_spares/clock_shift.txt
	! python3 scripts/check_clock_tree.py --summary $(SPARE_BUILD)/bad_spares/clock_shift.txt $(SHIFT_CLOCK_LIMITS)
	rm -f $(SPARE_BUILD)/bad_spares/*.def
	@echo "spare-spare-check-tests: the spare check and the shift clock check failed on each bad input"

# metal-only change: a change of function on the spares, applied to a copy of the routed database of
# release 2.1 and routed again, with no cell added, removed or moved
SPARE_CHANGE ?= spare/trial/change.json
SPARE_CHANGE_BUILD ?= $(SPARE_BUILD)/trial
SPARE_CHANGE_FLOW = $(SPARE_CHANGE_BUILD)/flow
SPARE_CHANGE_MAP = python3 scripts/spare_change.py --def $(SPARE_FLOW)/final.def --lef $(SPARE_LEFS) \
  --stage-report $(SPARE_FLOW)/reports/spares.txt

.PHONY: spare-change spare-change-gds spare-change-tests

spare-change: $(SPARE_CHANGE) scripts/spare_change.py spare/metal_change.tcl flow/final_timing.tcl
	test -f $(SPARE_FLOW)/final.odb
	rm -rf $(SPARE_CHANGE_FLOW)
	mkdir -p $(SPARE_CHANGE_FLOW)/logs $(SPARE_CHANGE_FLOW)/reports
	cp -r $(SPARE_FLOW)/tech $(SPARE_CHANGE_FLOW)/
	$(SPARE_CHANGE_MAP) --change $(SPARE_CHANGE) --tcl $(SPARE_CHANGE_FLOW)/change.tcl \
	  --summary $(SPARE_CHANGE_FLOW)/reports/change.json | tee $(SPARE_CHANGE_FLOW)/reports/change.txt
	$(SPARE_FLOW_VARS) FLOW_BUILD=$(SPARE_CHANGE_FLOW) SPARE_CHANGE_START=$(SPARE_FLOW)/final.odb \
	  SPARE_CHANGE_TCL=$(SPARE_CHANGE_FLOW)/change.tcl $(PNR) -exit -no_init -threads $(SPARE_FLOW_THREADS) \
	  spare/metal_change.tcl > $(SPARE_CHANGE_FLOW)/logs/metal_change.log 2>&1 \
	  || { tail -20 $(SPARE_CHANGE_FLOW)/logs/metal_change.log; exit 1; }
	$(SPARE_FLOW_VARS) FLOW_BUILD=$(SPARE_CHANGE_FLOW) $(PNR) -exit -no_init -threads $(SPARE_FLOW_THREADS) \
	  flow/final_timing.tcl > $(SPARE_CHANGE_FLOW)/logs/final_timing.log 2>&1 \
	  || { tail -20 $(SPARE_CHANGE_FLOW)/logs/final_timing.log; exit 1; }
	python3 scripts/spare_change_wires.py --def $(SPARE_CHANGE_FLOW)/final.def --summary $(SPARE_CHANGE_FLOW)/reports/change.json \
	  | tee $(SPARE_CHANGE_FLOW)/reports/change_wires.txt
	python3 scripts/check_flow_results.py --summary $(SPARE_CHANGE_FLOW)/reports/final_summary.txt \
	  --drc $(SPARE_CHANGE_FLOW)/reports/metal_change_drc.rpt --pending signoff/pending

spare-change-gds: scripts/merge_gds.py scripts/check_layers.py
	test -f $(SPARE_CHANGE_FLOW)/final.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $(SPARE_CHANGE_FLOW)/final.def --lef $(SPARE_LEFS) \
	  --gds $(SC_GDS) --layer-map $(LAYER_MAP) --allow-empty $(GDS_ALLOW_EMPTY) --output $(SPARE_CHANGE_FLOW)/final.gds.new
	$(PYTHON_EXE) scripts/check_layers.py --gds $(SPARE_CHANGE_FLOW)/final.gds.new --layer-map $(LAYER_MAP) --top-layer M7
	mv $(SPARE_CHANGE_FLOW)/final.gds.new $(SPARE_CHANGE_FLOW)/final.gds

# the stage refuses a change that needs a kind of cell that no spare provides and a change across the clocks,
# takes a spare flop of the registers' own clock however near another lies, traces a gated register's enable,
# and fails a change that misses hold
SPARE_TEST = $(SPARE_BUILD)/change_tests

spare-change-tests: scripts/spare_change.py spare/tests/no_spare.json spare/tests/mixed_clock.json \
  spare/tests/clock_change.json spare/tests/enable_change.json spare/tests/hold_change.json
	test -f $(SPARE_FLOW)/final.def
	rm -rf $(SPARE_TEST)
	mkdir -p $(SPARE_TEST)
	for change in no_spare mixed_clock; do \
	  if $(SPARE_CHANGE_MAP) --change spare/tests/$$change.json --tcl $(SPARE_TEST)/$$change.tcl \
	    --summary $(SPARE_TEST)/$$change.json > $(SPARE_TEST)/$$change.log 2>&1; then \
	    echo "$$change: mapped, and should have been refused"; exit 1; fi; \
	  tail -1 $(SPARE_TEST)/$$change.log; \
	done
	grep -q 'no free spare of that kind' $(SPARE_TEST)/no_spare.log
	grep -q 'must not cross clocks' $(SPARE_TEST)/mixed_clock.log
	$(SPARE_CHANGE_MAP) --change spare/tests/clock_change.json --tcl $(SPARE_TEST)/clock_change.tcl \
	  --summary $(SPARE_TEST)/clock_change.json | tee $(SPARE_TEST)/clock_change.log
	grep -q '^later: spare_[a-z0-9_]* (SDFHx1, clk_l2)' $(SPARE_TEST)/clock_change.log
	$(SPARE_CHANGE_MAP) --change spare/tests/enable_change.json --tcl $(SPARE_TEST)/enable_change.tcl \
	  --summary $(SPARE_TEST)/enable_change.json | tee $(SPARE_TEST)/enable_change.log
	grep -q 'enable net .* of clock gate .* (ICG' $(SPARE_TEST)/enable_change.log
	if $(MAKE) --no-print-directory spare-change SPARE_CHANGE=spare/tests/hold_change.json \
	  SPARE_CHANGE_BUILD=$(SPARE_TEST)/hold > $(SPARE_TEST)/hold_change.log 2>&1; then \
	  echo "hold_change: passed, and should have failed on hold"; exit 1; fi
	grep -E 'hold.*FAIL|FAIL.*hold' $(SPARE_TEST)/hold_change.log
	@echo "spare-change-tests: the stage refused or failed each bad change and took the clk_l2 flop"

# the trial change in the rtl: the grade's sources with the trial patch and their synthesis, made by the
# grade's own rules in a folder of their own; tools/spare.mk proves the changed layout's netlist equal to it
SPARE_TRIAL_VARS = FAST_BUILD=$(SPARE_BUILD)/trial FAST_RTL_PATCH="fast/rtl.patch spare/trial/rtl.patch"

.PHONY: spare-trial-synth spare-trial-equivalence-synthesis

spare-trial-synth spare-trial-equivalence-synthesis:
	$(MAKE) --no-print-directory $(SPARE_TRIAL_VARS) $(patsubst spare-trial-%,fast-%,$@)

# placement view of release 2.1 with its spare cells marked, copied to doc/layout_spare.png by hand
.PHONY: spare-placement-image

spare-placement-image: scripts/placement_image.py scripts/layout.py
	test -f $(SPARE_FLOW)/final.def
	$(PYTHON_EXE) scripts/placement_image.py --def $(SPARE_FLOW)/final.def --lef $(SPARE_LEFS) --width 800 \
	  --mark-prefix spare_ --output $(SPARE_FLOW)/placement.png
