include flow/platform.mk

RUN_PNR = mkdir -p $(FLOW_BUILD)/logs && $(PNR) -exit -no_init -threads $(FLOW_THREADS)

.PHONY: tech floorplan pdn place checks check-tests image

tech: $(TECH_LEF)

$(TECH_LEF): scripts/derive_tech.py
	python3 scripts/derive_tech.py --platform $(PLATFORM_DIR) --output $(TECH_DIR)

floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
pdn: $(FLOW_BUILD)/2_2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(NETLIST) $(TECH_LEF) flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl
	rm -f $@
	$(RUN_PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_1_floorplan.log
	test -f $@

$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/pdn.tcl
	rm -f $@
	$(RUN_PNR) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_2_pdn.log
	test -f $@

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_2_pdn.odb $(SDC_FILE) flow/place.tcl flow/scan_stitch.tcl
	rm -f $@
	$(RUN_PNR) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_place.log
	test -f $@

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

check-tests: $(FLOW_BUILD)/2_1_floorplan.def $(FLOW_BUILD)/2_2_pdn.def $(FLOW_BUILD)/3_place.def
	python3 scripts/bad_inputs.py --floorplan $(FLOW_BUILD)/2_1_floorplan.def --pdn $(FLOW_BUILD)/2_2_pdn.def \
	  --place $(FLOW_BUILD)/3_place.def --output $(BAD_INPUTS)
	! python3 scripts/check_utilisation.py --def $(BAD_INPUTS)/utilisation.def --lef $(CHECK_LEFS) --target 66
	! python3 scripts/check_slvt.py --def $(BAD_INPUTS)/slvt.def --max 25
	! python3 scripts/check_grid_share.py --def $(BAD_INPUTS)/grid.def --lef $(CHECK_LEFS) --layers M6 M7 --max 30
	! python3 scripts/check_floorplan.py --def $(BAD_INPUTS)/floorplan.def --lef $(CHECK_LEFS) --settings flow/settings.tcl \
	  --scan --utilisation-tolerance 5
	@echo "check-tests: every check failed on its bad input"

# picture of the placed block
image: doc/layout_place.png

doc/layout_place.png: $(FLOW_BUILD)/3_place.def flow/save_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) flow/save_image.tcl
