# layout of the 1228.8 MHz grade with the release flow's stages, its own constraints, settings and floorplan
# additions, in its own build folder
# the thread count is pinned, since a layout repeats exactly only at a fixed count
FAST_FLOW := $(FAST_BUILD)/flow
FAST_FLOW_THREADS := 8
FAST_FLOW_VARS = FLOW_BUILD=$(FAST_FLOW) NETLIST=$(FAST_SYNTH_NETLIST) SDC_FILE=$(FAST_SDC) \
  SHIFT_SDC_FILE=$(FAST_SHIFT_SDC) GRADE_SETTINGS=fast/flow/settings.tcl GRADE_FLOORPLAN=fast/flow/floorplan.tcl GRADE_FLOORPLAN_DATA=fast/flow/release_pins.txt \
  FLOW_THREADS=$(FAST_FLOW_THREADS)

.PHONY: fast-floorplan fast-place fast-cts fast-route fast-eco fast-final fast-gds fast-checks fast-final-checks \
  fast-flow-results fast-link-path

fast-floorplan fast-place fast-cts fast-route fast-eco fast-final fast-gds: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(FAST_FLOW_VARS) $(patsubst fast-%,%,$@)

# the release's checks on the grade's layout
fast-checks fast-final-checks fast-flow-results fast-link-path: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(FAST_FLOW_VARS) $(patsubst fast-%,%,$@)

# the worst endpoints of a stage, grouped by unit and path class with a slack histogram
FAST_PATHS_STAGE ?= 4_cts
FAST_PATHS_FILE = $(FAST_FLOW)/reports/$(FAST_PATHS_STAGE)_paths.tsv

.PHONY: fast-paths

fast-paths:
	mkdir -p $(FAST_FLOW)/reports
	$(FAST_FLOW_VARS) PATHS_DB=$(FAST_FLOW)/$(FAST_PATHS_STAGE).odb PATHS_FILE=$(FAST_PATHS_FILE) PATHS_COUNT=600 \
	  $(if $(filter 2_% 3_%,$(FAST_PATHS_STAGE)),,PATHS_CLOCKS_BUILT=1) \
	  $(PNR) -exit -no_init -threads $(FAST_FLOW_THREADS) fast/flow/worst_paths.tcl > $(FAST_FLOW)/logs/paths.log 2>&1 \
	  || { tail -20 $(FAST_FLOW)/logs/paths.log; exit 1; }
	python3 scripts/path_classes.py --paths $(FAST_PATHS_FILE) --count 300 | tee $(FAST_FLOW)/reports/$(FAST_PATHS_STAGE)_classes.txt

# unit benches of the changed units on the grade's rtl: the delivery with the pool, the reorder manager, and the
# reset copies against the core reset; the pool bench's copy gets the delivery's new port reset
FAST_UNIT := $(FAST_BUILD)/unit
FAST_RTL = $(FAST_SRC)/rtl

.PHONY: fast-unit-benches

fast-unit-benches: $(FAST_SRC)/.patched fast/unit_tb.patch fast/tb/reset_copies_tb.sv
	rm -rf $(FAST_UNIT)
	mkdir -p $(FAST_UNIT)/src
	cp -r $(FAST_SRC)/tb $(FAST_UNIT)/src/
	patch -d $(FAST_UNIT)/src -p1 --no-backup-if-mismatch < fast/unit_tb.patch
	verilator $(UNIT_FLAGS) --top-module pool_delivery_tb --Mdir $(FAST_UNIT)/pool $(FAST_RTL)/rlc_pkg.sv \
	  rtl/macros/fakeram_256x128.sv $(FAST_RTL)/sram_256x128_wrap.sv $(FAST_RTL)/descriptor_pool.sv \
	  $(FAST_RTL)/delivery.sv $(FAST_UNIT)/src/tb/pool_delivery_tb.sv > $(FAST_UNIT)/pool_build.log 2>&1 \
	  || { tail -20 $(FAST_UNIT)/pool_build.log; exit 1; }
	$(FAST_UNIT)/pool/Vpool_delivery_tb > $(FAST_UNIT)/pool.log 2>&1; status=$$?; grep -E 'checks|^PASS|^FAIL' $(FAST_UNIT)/pool.log | tail -3; \
	  test $$status -eq 0 && grep -qx PASS $(FAST_UNIT)/pool.log && grep -q ' 0 errors' $(FAST_UNIT)/pool.log
	verilator $(UNIT_FLAGS) --top-module reorder_tb --Mdir $(FAST_UNIT)/reorder $(FAST_RTL)/rlc_pkg.sv \
	  rtl/macros/fakeram7_2048x39.sv $(FAST_RTL)/sram_2048x39_wrap.sv $(FAST_RTL)/reorder_job_fifo.sv \
	  $(FAST_RTL)/reorder_segment.sv $(FAST_RTL)/reorder_manager.sv $(FAST_UNIT)/src/tb/reorder_tb.sv \
	  > $(FAST_UNIT)/reorder_build.log 2>&1 || { tail -20 $(FAST_UNIT)/reorder_build.log; exit 1; }
	$(FAST_UNIT)/reorder/Vreorder_tb > $(FAST_UNIT)/reorder.log 2>&1; status=$$?; grep -cE '^ok ' $(FAST_UNIT)/reorder.log; \
	  grep -E '^FAIL|errors$$' $(FAST_UNIT)/reorder.log | tail -3; test $$status -eq 0 && grep -qx '0 errors' $(FAST_UNIT)/reorder.log
	verilator $(UNIT_FLAGS) --top-module reset_copies_tb --Mdir $(FAST_UNIT)/reset $(CELL_MODELS) $(FAST_RTL)/rlc_sync.sv \
	  $(FAST_RTL)/rlc_reset_sync.sv $(FAST_RTL)/reset_control.sv fast/tb/reset_copies_tb.sv > $(FAST_UNIT)/reset_build.log 2>&1 \
	  || { tail -20 $(FAST_UNIT)/reset_build.log; exit 1; }
	$(FAST_UNIT)/reset/Vreset_copies_tb > $(FAST_UNIT)/reset.log 2>&1; status=$$?; grep -E '^reset_copies_tb|^FAIL' $(FAST_UNIT)/reset.log | tail -3; \
	  test $$status -eq 0 && grep -qx PASS $(FAST_UNIT)/reset.log

# the reset copies bench on planted faults of the grade's reset control: each copy stuck at 0 (mutant 12 of
# sign-off's mutation run is the delivery copy's) and at 1; each must fail the bench
FAST_RESET_FAULTS := delivery_port_reset_q:0 delivery_port_reset_q:1 master_port_reset_q:0 master_port_reset_q:1
FAST_RESET_BENCH := fast/tb/reset_copies_tb.sv

.PHONY: fast-unit-bench-faults

fast-unit-bench-faults: $(FAST_SRC)/.patched $(FAST_RESET_BENCH)
	rm -rf $(FAST_UNIT)/faults
	mkdir -p $(FAST_UNIT)/faults
	for fault in $(FAST_RESET_FAULTS); do \
	  reg=$${fault%:*}; value=$${fault#*:}; dir=$(FAST_UNIT)/faults/$$reg-$$value; mkdir -p $$dir; \
	  sed "s/^\( *$$reg <= \)core_reset_sync;/\11'b$$value;/" $(FAST_RTL)/reset_control.sv > $$dir/reset_control.sv; \
	  if cmp -s $(FAST_RTL)/reset_control.sv $$dir/reset_control.sv; then echo "$$fault: not planted"; exit 1; fi; \
	  verilator $(UNIT_FLAGS) --top-module reset_copies_tb --Mdir $$dir/obj $(CELL_MODELS) $(FAST_RTL)/rlc_sync.sv \
	    $(FAST_RTL)/rlc_reset_sync.sv $$dir/reset_control.sv $(FAST_RESET_BENCH) > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/obj/Vreset_copies_tb > $$dir/run.log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -qx PASS $$dir/run.log; then echo "$$fault: not caught"; exit 1; fi; \
	  grep -q '^FAIL' $$dir/run.log || { echo "$$fault: no failure reported"; tail -5 $$dir/run.log; exit 1; }; \
	  echo "$$fault: caught, $$(grep -E '^reset_copies_tb' $$dir/run.log | tail -1)"; \
	done

# the grade's final netlist: scan shift and four-state runs with the grade's benches and clocks, and its
# equivalence with the grade's rtl
FAST_SIM_VARS = SIM_NETLIST=$(FAST_FLOW)/final.v SIM_BUILD=$(FAST_BUILD)/netlist_sim SIM_GATE_TB=$(FAST_SRC)/tb/gate \
  SIM_PLUSARGS="+period_ns=0.8138 +l2_period_ns=1.8084"

.PHONY: fast-gate-runs fast-equivalence fast-views fast-view-checks fast-lef-pins

fast-gate-runs: $(FAST_SRC)/.patched
	$(MAKE) --no-print-directory $(FAST_SIM_VARS) scan-shift four-state

fast-equivalence: $(FAST_SRC)/.patched $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equivalence RTL_FILES="$(FAST_RTL_FILES)" EQ_NETLIST=$(FAST_FLOW)/final.v EQ_SCAN=1 \
	  EQ_HINTS=$(FAST_SYNTH_DIR)/hints EQ_DIR=$(shell mkdir -p $(FAST_BUILD) && readlink -f $(FAST_BUILD))/equivalence_final

# views of the grade, and its pins against those of release 1.1, whose views make eco-views builds
fast-views fast-view-checks: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(FAST_FLOW_VARS) VIEWS_DIR=$(FAST_BUILD)/views $(patsubst fast-%,%,$@)

fast-lef-pins: fast-views
	python3 scripts/compare_lef_pins.py --reference $(ECO_BUILD)/views/$(TOP).lef --lef $(FAST_BUILD)/views/$(TOP).lef \
	  --top $(TOP)

# latest and earliest arrival of scan_en at the SE pins, at each corner in a session of its own
.PHONY: fast-scan-enable-window

fast-scan-enable-window: flow/settings.tcl fast/flow/scan_enable_window.tcl $(FAST_SHIFT_SDC)
	mkdir -p $(FAST_FLOW)/reports $(FAST_FLOW)/logs
	for corner in slow fast; do \
	  rm -f $(FAST_FLOW)/reports/scan_enable_window_$$corner.txt; \
	  $(FAST_FLOW_VARS) SCAN_CORNER=$$corner $(PNR) -exit -no_init -threads $(FAST_FLOW_THREADS) \
	    fast/flow/scan_enable_window.tcl > $(FAST_FLOW)/logs/scan_enable_window_$$corner.log 2>&1 \
	    || { tail -20 $(FAST_FLOW)/logs/scan_enable_window_$$corner.log; exit 1; }; \
	  cat $(FAST_FLOW)/reports/scan_enable_window_$$corner.txt; \
	done

# the descriptor check on the grade's rtl and bench at the grade's clocks
FAST_BENCH_FILES = $(subst build/fast/,$(FAST_BUILD)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["bench"]["files"]))'))

.PHONY: fast-bench-descriptor-check

fast-bench-descriptor-check: $(FAST_SRC)/.patched
	$(MAKE) --no-print-directory bench-descriptor-check RTL_FILES="$(FAST_RTL_FILES)" BENCH_FILES="$(FAST_BENCH_FILES)" \
	  DESCRIPTOR_DESIGN=fast/design.json DESCRIPTOR_EXTRA=+period_ns=0.8138 DESCRIPTOR_DIR=$(FAST_BUILD)/checks/descriptor

include fast/timer_edge.mk
