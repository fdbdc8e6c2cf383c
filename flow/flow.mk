include flow/platform.mk

RUN_PNR = mkdir -p $(FLOW_BUILD)/logs && $(PNR) -exit -no_init -threads $(FLOW_THREADS)

.PHONY: tech floorplan pdn place cts route eco final gds checks final-checks link-path final-check-tests check-tests layer-check-tests image layout-image

tech: $(TECH_LEF)

$(TECH_LEF): scripts/derive_tech.py
	python3 scripts/derive_tech.py --platform $(PLATFORM_DIR) --output $(TECH_DIR)

floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
pdn: $(FLOW_BUILD)/2_2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(NETLIST) $(TECH_LEF) flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl $(GRADE_FLOORPLAN) $(GRADE_FLOORPLAN_DATA)
	rm -f $@
	$(RUN_PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_1_floorplan.log
	test -f $@

$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/settings.tcl flow/pdn.tcl
	rm -f $@
	$(RUN_PNR) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_2_pdn.log
	test -f $@

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_2_pdn.odb $(SDC_FILE) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl $(GRADE_SETTINGS) \
  $(GRADE_SPARES) $(GRADE_SPARE_PLAN)
	rm -f $@
	$(RUN_PNR) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_place.log
	test -f $@

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/settings.tcl flow/cts.tcl $(GRADE_SETTINGS)
	rm -f $@
	$(RUN_PNR) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_cts.log
	test -f $@

route: $(FLOW_BUILD)/5_route.odb

# the router's own thread count is pinned, whatever FLOW_THREADS says
ROUTE_THREADS := 8

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_cts.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/settings.tcl flow/route.tcl $(GRADE_SETTINGS)
	rm -f $@
	mkdir -p $(FLOW_BUILD)/logs && $(PNR) -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_route.log
	test -f $@

eco: $(FLOW_BUILD)/5_1_eco.odb

# extraction and repair in sessions of their own, since extraction drops the router's patches
# the repair itself is a hook of the tool setup
# clock leaf sizing first, so that the repair sees the clock arrivals that the layout keeps
$(FLOW_BUILD)/5_1_eco.odb: $(FLOW_BUILD)/5_route.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/settings.tcl flow/eco_extract.tcl flow/eco_clock.tcl flow/eco.tcl $(ECO_REPAIR_HOOK) $(GRADE_SETTINGS)
	rm -f $@ $(FLOW_BUILD)/5_route.spef $(FLOW_BUILD)/5_1_clock.odb $(FLOW_BUILD)/5_1_clock.spef
	mkdir -p $(FLOW_BUILD)/logs
	ECO_STAGE=5_route $(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/eco_extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_1_route_extract.log
	test -s $(FLOW_BUILD)/5_route.spef
	$(PNR) -exit -no_init -threads $(ROUTE_THREADS) flow/eco_clock.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_1_clock.log
	test -f $(FLOW_BUILD)/5_1_clock.odb
	ECO_STAGE=5_1_clock $(PNR) -exit -no_init -threads $(FLOW_THREADS) flow/eco_extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_1_clock_extract.log
	test -s $(FLOW_BUILD)/5_1_clock.spef
	$(PNR) -exit -no_init -threads $(ROUTE_THREADS) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_1_eco.log
	test -f $@

final: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/5_1_eco.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/settings.tcl flow/final.tcl flow/final_timing.tcl flow/clock_figures.tcl
	rm -f $@
	$(RUN_PNR) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_final.log
	test -f $@
	$(RUN_PNR) flow/final_timing.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_final_timing.log
	grep -q '^hold_slack_ps' $(FLOW_BUILD)/reports/final_summary.txt
	$(RUN_PNR) flow/clock_figures.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_clock_figures.log
	test -s $(FLOW_BUILD)/reports/clock_summary.txt

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb ;

# stream out: cells from their own layouts, the macros as empty cells since they have none
PYTHON_EXE ?= python3
GDS_ALLOW_EMPTY := fakeram* fakeregfile*

gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def scripts/merge_gds.py scripts/check_layers.py
	mkdir -p $(FLOW_BUILD)/reports
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) \
	  --layer-map $(LAYER_MAP) --allow-empty $(GDS_ALLOW_EMPTY) --output $@.new
	$(PYTHON_EXE) scripts/check_layers.py --gds $@.new --layer-map $(LAYER_MAP) --top-layer M7 \
	  > $(FLOW_BUILD)/reports/layers.txt; status=$$?; cat $(FLOW_BUILD)/reports/layers.txt; exit $$status
	mv $@.new $@

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

# project checks
CHECK_LEFS = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
BAD_INPUTS = $(FLOW_BUILD)/bad_inputs

checks: $(FLOW_BUILD)/2_1_floorplan.def $(FLOW_BUILD)/2_2_pdn.def $(FLOW_BUILD)/3_place.def
	python3 scripts/check_utilisation.py --def $(FLOW_BUILD)/2_1_floorplan.def --lef $(CHECK_LEFS) --target 66
	python3 scripts/check_slvt.py --def $(FLOW_BUILD)/3_place.def --max 25
	python3 scripts/check_grid_share.py --def $(FLOW_BUILD)/2_2_pdn.def --lef $(CHECK_LEFS) --layers M6 M7 --max 30
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/2_1_floorplan.def --lef $(CHECK_LEFS) --settings flow/settings.tcl
# repair adds cells after the outline is fixed, so placement is held to the outline loosely
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/3_place.def --lef $(CHECK_LEFS) --settings flow/settings.tcl \
	  --scan --utilisation-tolerance 5

# the final layout: utilisation, thresholds, grid share and clock trees
# repair and the clock trees add cells after the outline is fixed, so utilisation has only a bound here
CLOCK_LIMITS := --limit clk_core 300 30

# slew at the macros' clock pins, typical corner (the 22 clock pins of the 17 macros)
MACRO_CLOCK_SLEW := --max 60 --pins 22

$(FLOW_BUILD)/reports/macro_clock_slew.txt: $(FLOW_BUILD)/final.odb $(SDC_FILE) flow/macro_clock_slew.tcl
	rm -f $@
	$(RUN_PNR) flow/macro_clock_slew.tcl > $(FLOW_BUILD)/logs/6_macro_clock_slew.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_macro_clock_slew.log; exit 1; }
	test -s $@

# the descriptor chain's link path, bank read data to bank address, on the final layout at SS
link-path: $(FLOW_BUILD)/reports/link_path.txt

$(FLOW_BUILD)/reports/link_path.txt: $(FLOW_BUILD)/final.odb $(SDC_FILE) flow/link_path.tcl
	rm -f $@
	$(RUN_PNR) flow/link_path.tcl > $(FLOW_BUILD)/logs/6_link_path.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_link_path.log; exit 1; }
	cat $@

final-checks: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/reports/macro_clock_slew.txt
	python3 scripts/check_utilisation.py --def $(FLOW_BUILD)/final.def --lef $(CHECK_LEFS) --max 75
	python3 scripts/check_slvt.py --def $(FLOW_BUILD)/final.def --max 25
	python3 scripts/check_grid_share.py --def $(FLOW_BUILD)/final.def --lef $(CHECK_LEFS) --layers M6 M7 --max 30
	python3 scripts/check_clock_tree.py --summary $(FLOW_BUILD)/reports/clock_summary.txt $(CLOCK_LIMITS)
	python3 scripts/check_macro_clock_slew.py --report $(FLOW_BUILD)/reports/macro_clock_slew.txt $(MACRO_CLOCK_SLEW)

final-check-tests:
	mkdir -p $(BAD_INPUTS)
	printf 'clock_clk_core_pins 22771\nclock_clk_core_insertion_ps 290.0\nclock_clk_core_skew_ps 31.0\n' > $(BAD_INPUTS)/clock_skew.txt
	printf 'clock_clk_core_pins 22771\nclock_clk_core_insertion_ps 301.0\nclock_clk_core_skew_ps 20.0\n' > $(BAD_INPUTS)/clock_insertion.txt
	printf 'clock_clk_l2_pins 318\nclock_clk_l2_insertion_ps 200.0\nclock_clk_l2_skew_ps 10.0\n' > $(BAD_INPUTS)/clock_missing.txt
	! python3 scripts/check_clock_tree.py --summary $(BAD_INPUTS)/clock_skew.txt $(CLOCK_LIMITS)
	! python3 scripts/check_clock_tree.py --summary $(BAD_INPUTS)/clock_insertion.txt $(CLOCK_LIMITS)
	! python3 scripts/check_clock_tree.py --summary $(BAD_INPUTS)/clock_missing.txt $(CLOCK_LIMITS)
	python3 scripts/bad_macro_slew.py --pins 22 --output $(BAD_INPUTS)
	python3 scripts/check_macro_clock_slew.py --report $(BAD_INPUTS)/macro_slew_good.txt $(MACRO_CLOCK_SLEW)
	! python3 scripts/check_macro_clock_slew.py --report $(BAD_INPUTS)/macro_slew_high.txt $(MACRO_CLOCK_SLEW)
	! python3 scripts/check_macro_clock_slew.py --report $(BAD_INPUTS)/macro_slew_missing.txt $(MACRO_CLOCK_SLEW)
	! python3 scripts/check_macro_clock_slew.py --report $(BAD_INPUTS)/macro_slew_unset.txt $(MACRO_CLOCK_SLEW)
	! python3 scripts/check_macro_clock_slew.py --report $(BAD_INPUTS)/macro_slew_garbled.txt $(MACRO_CLOCK_SLEW)
	! python3 scripts/check_macro_clock_slew.py --report $(BAD_INPUTS)/macro_slew_absent.txt $(MACRO_CLOCK_SLEW)
	@echo "final-check-tests: the clock tree and macro clock slew checks failed on each bad input"

check-tests: $(FLOW_BUILD)/2_1_floorplan.def $(FLOW_BUILD)/2_2_pdn.def $(FLOW_BUILD)/3_place.def
	python3 scripts/bad_inputs.py --floorplan $(FLOW_BUILD)/2_1_floorplan.def --pdn $(FLOW_BUILD)/2_2_pdn.def \
	  --place $(FLOW_BUILD)/3_place.def --output $(BAD_INPUTS)
	! python3 scripts/check_utilisation.py --def $(BAD_INPUTS)/utilisation.def --lef $(CHECK_LEFS) --target 66
	! python3 scripts/check_slvt.py --def $(BAD_INPUTS)/slvt.def --max 25
	! python3 scripts/check_grid_share.py --def $(BAD_INPUTS)/grid.def --lef $(CHECK_LEFS) --layers M6 M7 --max 30
	! python3 scripts/check_floorplan.py --def $(BAD_INPUTS)/floorplan.def --lef $(CHECK_LEFS) --settings flow/settings.tcl \
	  --scan --utilisation-tolerance 5
	@echo "check-tests: every check failed on its bad input"

layer-check-tests:
	$(PYTHON_EXE) scripts/bad_layers.py --layer-map $(LAYER_MAP) --output $(BAD_INPUTS)
	$(PYTHON_EXE) scripts/check_layers.py --gds $(BAD_INPUTS)/layers_good.gds --layer-map $(LAYER_MAP) --top-layer M7
	! $(PYTHON_EXE) scripts/check_layers.py --gds $(BAD_INPUTS)/layers_above.gds --layer-map $(LAYER_MAP) --top-layer M7
	! $(PYTHON_EXE) scripts/check_layers.py --gds $(BAD_INPUTS)/layers_no_vias.gds --layer-map $(LAYER_MAP) --top-layer M7
	python3 scripts/layer_usage.py --def $(BAD_INPUTS)/usage_good.def --lef $(CHECK_LEFS)
	! python3 scripts/layer_usage.py --def $(BAD_INPUTS)/usage_m8_wire.def --lef $(CHECK_LEFS)
	! python3 scripts/layer_usage.py --def $(BAD_INPUTS)/usage_m8_via.def --lef $(CHECK_LEFS)
	! python3 scripts/layer_usage.py --def $(BAD_INPUTS)/usage_m9_strap.def --lef $(CHECK_LEFS)
	@echo "layer-check-tests: the layer check and the layer usage failed on each bad input"

# picture of the placed block, kept in the build folder
image: $(FLOW_BUILD)/layout_place.png

$(FLOW_BUILD)/layout_place.png: $(FLOW_BUILD)/3_place.def flow/save_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) flow/save_image.tcl

# picture of the routed block
layout-image: $(FLOW_BUILD)/layout_route.png

$(FLOW_BUILD)/layout_route.png: $(FLOW_BUILD)/final.def flow/save_layout_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/save_layout_image.tcl

# placement view of the final layout for the readme, copied to doc/layout.png by hand
PLACEMENT_IMAGE ?= $(FLOW_BUILD)/placement.png

.PHONY: placement-image layer-usage

placement-image: $(PLACEMENT_IMAGE)

$(PLACEMENT_IMAGE): $(FLOW_BUILD)/final.def scripts/placement_image.py scripts/layout.py
	$(PYTHON_EXE) scripts/placement_image.py --def $< --lef $(CHECK_LEFS) --width 800 --output $@

# wire, vias and strap share per layer; LAYER_USAGE_DOC names a document whose marked section takes the table
LAYER_USAGE_DOC ?=

layer-usage: $(FLOW_BUILD)/final.def
	python3 scripts/layer_usage.py --def $< --lef $(CHECK_LEFS) $(if $(LAYER_USAGE_DOC),--update $(LAYER_USAGE_DOC))

# routed results against the pending list
flow-results: $(FLOW_BUILD)/final.odb
	python3 scripts/check_flow_results.py --summary $(FLOW_BUILD)/reports/final_summary.txt \
	  --drc $(FLOW_BUILD)/reports/5_1_eco_drc.rpt --pending signoff/pending

flow-results-tests:
	mkdir -p $(BAD_INPUTS)
	printf 'extracted 1\nunrouted_nets 0\nsetup_slack_ps -3.5\nhold_slack_ps 2.0\n' > $(BAD_INPUTS)/summary.txt
	printf '  violation type: Short\n' > $(BAD_INPUTS)/drc.rpt
	: > $(BAD_INPUTS)/pending
	! python3 scripts/check_flow_results.py --summary $(BAD_INPUTS)/summary.txt --drc $(BAD_INPUTS)/drc.rpt \
	  --pending $(BAD_INPUTS)/pending
	@echo "flow-results-tests: the result check failed on its bad input"

# scan_en from its port to every scan flop in shift at the slow corner, with the case on scan_en lifted
# like the views, it never reruns a stage of the flow, so it reads the final layout as it stands
.PHONY: scan-enable-arrival

scan-enable-arrival: flow/settings.tcl flow/scan_enable_arrival.tcl $(SHIFT_SDC_FILE)
	rm -f $(FLOW_BUILD)/reports/scan_enable_arrival.txt
	mkdir -p $(FLOW_BUILD)/reports
	$(RUN_PNR) flow/scan_enable_arrival.tcl 2>&1 | tee $(FLOW_BUILD)/logs/scan_enable_arrival.log
	test -s $(FLOW_BUILD)/reports/scan_enable_arrival.txt
