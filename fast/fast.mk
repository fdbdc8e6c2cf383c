# layout of the 1228.8 MHz grade with the release flow's stages, its own constraints, settings and floorplan
# additions, in its own build folder
FAST_FLOW := $(FAST_BUILD)/flow
FAST_FLOW_VARS = FLOW_BUILD=$(FAST_FLOW) NETLIST=$(FAST_SYNTH_NETLIST) SDC_FILE=$(FAST_SDC) \
  SHIFT_SDC_FILE=$(FAST_SHIFT_SDC) GRADE_SETTINGS=fast/flow/settings.tcl GRADE_FLOORPLAN=fast/flow/floorplan.tcl

.PHONY: fast-floorplan fast-place fast-cts fast-route fast-eco fast-final fast-gds

fast-floorplan fast-place fast-cts fast-route fast-eco fast-final fast-gds: $(FAST_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(FAST_FLOW_VARS) $(patsubst fast-%,%,$@)

# the worst endpoints of a stage, grouped by unit and path class with a slack histogram
FAST_PATHS_STAGE ?= 4_cts
FAST_PATHS_FILE = $(FAST_FLOW)/reports/$(FAST_PATHS_STAGE)_paths.tsv

.PHONY: fast-paths

fast-paths:
	mkdir -p $(FAST_FLOW)/reports
	$(FAST_FLOW_VARS) PATHS_DB=$(FAST_FLOW)/$(FAST_PATHS_STAGE).odb PATHS_FILE=$(FAST_PATHS_FILE) PATHS_COUNT=600 \
	  $(if $(filter 2_% 3_%,$(FAST_PATHS_STAGE)),,PATHS_CLOCKS_BUILT=1) \
	  $(PNR) -exit -no_init -threads $(FLOW_THREADS) fast/flow/worst_paths.tcl > $(FAST_FLOW)/logs/paths.log 2>&1 \
	  || { tail -20 $(FAST_FLOW)/logs/paths.log; exit 1; }
	python3 scripts/path_classes.py --paths $(FAST_PATHS_FILE) --count 300 | tee $(FAST_FLOW)/reports/$(FAST_PATHS_STAGE)_classes.txt
