# release 2.2: the grade's rtl with the receive-rule, timer and configuration mends, synthesized and laid out
# again with spare cells by the grade's and release 2.1's stages, in a build folder of its own
RULES_BUILD := $(BUILD)/rules
RULES_VARS = FAST_BUILD=$(RULES_BUILD) SPARE_BUILD=$(RULES_BUILD) SPARE_SETTINGS=rules/settings.tcl \
  FAST_RTL_PATCH="fast/rtl.patch rules/rtl.patch rules/tb.patch"

.PHONY: rules-src rules-synth rules-equivalence-synthesis rules-floorplan rules-place rules-cts rules-route \
  rules-eco rules-final rules-gds rules-checks rules-final-checks rules-flow-results rules-spare-checks \
  rules-spare-check-tests rules-gate-runs rules-equivalence rules-views rules-view-checks rules-view-check-tests \
  rules-ir-estimate rules-placement-image rules-unit-benches rules-unit-bench-faults rules-timer-edge rules-paths

rules-src rules-synth rules-equivalence-synthesis rules-unit-benches rules-unit-bench-faults rules-timer-edge:
	$(MAKE) --no-print-directory $(RULES_VARS) $(patsubst rules-%,fast-%,$@)

rules-floorplan rules-place rules-cts rules-route rules-eco rules-final rules-gds rules-checks rules-final-checks \
rules-flow-results rules-spare-checks rules-spare-check-tests rules-gate-runs rules-equivalence rules-views \
rules-view-checks rules-view-check-tests rules-placement-image:
	$(MAKE) --no-print-directory $(RULES_VARS) $(patsubst rules-%,spare-%,$@)

rules-paths:
	$(MAKE) --no-print-directory $(RULES_VARS) fast-paths

# static drop with each macro at its own power, from the power group of the full sign-off run
rules-ir-estimate:
	$(MAKE) --no-print-directory $(RULES_VARS) SPARE_IR_POWER=$(BUILD)/signoff/rules_full \
	  SPARE_IR_CONFIG=signoff/rlc_ul_rules.toml spare-ir-estimate

# release 2.2 keeps release 2.1's pins, which are those of release 1.1
.PHONY: rules-lef-pins

rules-lef-pins: rules-views
	test -f $(SPARE_BUILD)/views/$(TOP).lef
	python3 scripts/compare_lef_pins.py --reference $(SPARE_BUILD)/views/$(TOP).lef --lef $(RULES_BUILD)/views/$(TOP).lef \
	  --top $(TOP)

# the descriptor check on release 2.2's rtl and bench
.PHONY: rules-bench-descriptor-check

rules-bench-descriptor-check: rules-src
	$(MAKE) --no-print-directory $(RULES_VARS) bench-descriptor-check \
	  RTL_FILES="$(subst build/fast/,$(RULES_BUILD)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["files"]))'))" \
	  BENCH_FILES="$(subst build/fast/,$(RULES_BUILD)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["bench"]["files"]))'))" \
	  DESCRIPTOR_DESIGN=rules/design.json DESCRIPTOR_EXTRA=+period_ns=0.8138 DESCRIPTOR_DIR=$(RULES_BUILD)/checks/descriptor

# the new review cases on the rtl of release 2.1 must each fail: release 2.2's bench with the grade's rtl
RULES_CASES ?= poll_after_walk poll_full_set_drop segment_end_limit setup_mode_check timer_round_under_load \
  lower_edge_held_range reestablish_whole_sdus um_refused_window
RULES_RELEASE_BENCH := $(RULES_BUILD)/release_bench
RULES_GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["files"]))')

.PHONY: rules-cases-on-release

rules-cases-on-release: rules-src fast-src
	rm -rf $(RULES_RELEASE_BENCH)
	mkdir -p $(RULES_RELEASE_BENCH)
	verilator $(ECO_BENCH_FLAGS) --Mdir $(RULES_RELEASE_BENCH)/obj -I$(RULES_BUILD)/src/tb $(MACRO_MODELS) $(CELL_MODELS) \
	  $(RULES_GRADE_RTL) $(RULES_BUILD)/src/tb/rlc_tb_pkg.sv $(RULES_BUILD)/src/tb/rlc_ul_tb.sv \
	  > $(RULES_RELEASE_BENCH)/build.log 2>&1 || { tail -20 $(RULES_RELEASE_BENCH)/build.log; exit 1; }
	for case in $(RULES_CASES); do \
	  $(RULES_RELEASE_BENCH)/obj/Vrlc_ul_tb +test=review +cases=$$case +l2_period_ns=1.8084 +period_ns=0.8138 \
	    > $(RULES_RELEASE_BENCH)/$$case.log 2>&1; \
	  if grep -q 'BENCH PASS' $(RULES_RELEASE_BENCH)/$$case.log; then echo "$$case: passed on release 2.1"; exit 1; fi; \
	  grep -q 'BENCH FAIL' $(RULES_RELEASE_BENCH)/$$case.log || { echo "$$case: no verdict"; tail -5 $(RULES_RELEASE_BENCH)/$$case.log; exit 1; }; \
	  echo "$$case: fails on release 2.1: $$(grep -m1 -iE 'error|mismatch|expected' $(RULES_RELEASE_BENCH)/$$case.log | cut -c1-160)"; \
	done
	@echo "rules-cases-on-release: every new case fails on the rtl of release 2.1"
