# functional eco of release 1.1 on the routed release database
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_PLAN := $(ECO_BUILD)/plan.tcl

.PHONY: eco-src eco-plan eco-layout eco-final eco-checks eco-views eco-view-checks

# patched copy of the rtl and the testbench
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the netlist change, its placement and its clock and scan hook-up, from the release netlist
eco-plan: $(ECO_PLAN)

$(ECO_PLAN): $(FLOW_BUILD)/final.odb $(ECO_LOGIC_NETLISTS) scripts/eco_plan.py
	mkdir -p $(ECO_FLOW)
	python3 scripts/eco_plan.py --netlist $(FLOW_BUILD)/final.v --def $(FLOW_BUILD)/final.def \
	  --registers $(SYNTH_DIR)/$(TOP).registers.tsv \
	  --engine-logic $(ECO_LOGIC_DIR)/engine_follow/engine_follow.v \
	  --manager-logic $(ECO_LOGIC_DIR)/manager_late_drop/manager_late_drop.v \
	  --chains $(FLOW_BUILD)/scan_chains.txt --plan $@.new --new-chains $(ECO_FLOW)/scan_chains.txt \
	  > $(ECO_BUILD)/plan.log
	head -1 $(ECO_BUILD)/plan.log
	mv $@.new $@

# the eco stage on the routed database, then the release's final stage in the eco's own folder
eco-layout: $(ECO_FLOW)/5_1_eco.odb

$(ECO_FLOW)/5_1_eco.odb: $(ECO_PLAN) $(FLOW_BUILD)/final.odb flow/settings.tcl flow/eco_function.tcl
	rm -rf $(ECO_FLOW)/tech $(ECO_FLOW)/final.* $@
	mkdir -p $(ECO_FLOW)/logs
	cp -r $(FLOW_BUILD)/tech $(ECO_FLOW)/tech
	FLOW_BUILD=$(ECO_FLOW) ECO_START=$(FLOW_BUILD)/final.odb ECO_PLAN=$(ECO_PLAN) \
	  $(PNR) -exit -no_init -threads $(ROUTE_THREADS) flow/eco_function.tcl 2>&1 | tee $(ECO_FLOW)/logs/5_1_eco.log
	test -f $@

eco-final: $(ECO_FLOW)/5_1_eco.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/5_1_eco.odb final gds

# the project's checks on the eco layout
eco-checks: eco-final
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/5_1_eco.odb final-checks flow-results
	$(MAKE) --no-print-directory SIM_NETLIST=$(ECO_FLOW)/final.v SIM_BUILD=$(ECO_BUILD)/netlist_sim scan-shift four-state

eco-views: eco-final
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_BUILD)/views views

eco-view-checks: eco-views
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_BUILD)/views view-checks
