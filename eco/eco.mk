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
	  --table-logic $(ECO_LOGIC_DIR)/follower_table_eco/follower_table_eco.v \
	  --chains $(FLOW_BUILD)/scan_chains.txt --plan $@.new --new-chains $(ECO_FLOW)/scan_chains.txt \
	  > $(ECO_BUILD)/plan.log
	head -1 $(ECO_BUILD)/plan.log
	mv $@.new $@

# the eco stage on the routed database, then the release's final stage in the eco's own folder
eco-layout: $(ECO_FLOW)/5_1_eco.odb

$(ECO_FLOW)/5_1_eco.odb: $(ECO_PLAN) $(FLOW_BUILD)/final.odb flow/settings.tcl flow/eco_function.tcl $(ECO_FUNCTION_REPAIR_HOOK)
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

# equivalence of the synthesis of the patched rtl with that rtl; the eco layout's netlist is proved equal to
# that synthesis (eco-equivalence, with the tool setup)
.PHONY: eco-equivalence-synthesis eco-followers-on-release

eco-equivalence-synthesis: $(ECO_SRC)/.patched $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equivalence RTL_FILES="$(ECO_RTL_FILES)" EQ_NETLIST=$(ECO_SYNTH_NETLIST) \
	  EQ_HINTS=$(ECO_SYNTH_DIR)/hints

# the new test on the release rtl must fail: the patched bench with the rtl of release 1.0
ECO_RELEASE_BENCH := $(ECO_BUILD)/release_bench
ECO_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --x-initial unique --x-assign unique --top-module rlc_ul_tb

eco-followers-on-release: $(ECO_SRC)/.patched
	rm -rf $(ECO_RELEASE_BENCH)
	verilator $(ECO_BENCH_FLAGS) --Mdir $(ECO_RELEASE_BENCH) -I$(ECO_SRC)/tb -Irtl $(MACRO_MODELS) $(CELL_MODELS) \
	  $(RTL_FILES) $(ECO_SRC)/tb/rlc_tb_pkg.sv $(ECO_SRC)/tb/rlc_ul_tb.sv > $(ECO_BUILD)/release_bench.log 2>&1
	$(ECO_RELEASE_BENCH)/Vrlc_ul_tb +test=followers +period_ns=0.9042 > $(ECO_BUILD)/release_followers.log 2>&1 || true
	grep -E '^followers (alone|interleaved|after)' $(ECO_BUILD)/release_followers.log
	! grep -q 'BENCH PASS' $(ECO_BUILD)/release_followers.log
	grep -q 'BENCH FAIL' $(ECO_BUILD)/release_followers.log
	@echo "eco-followers-on-release: the follower test fails on the rtl of release 1.0, as it must"

# placement of release 1.1 with the eco's cells marked, written to ECO_IMAGE
ECO_IMAGE ?= $(ECO_BUILD)/eco_cells.png

.PHONY: eco-image

eco-image:
	$(PYTHON_EXE) scripts/placement_image.py --def $(ECO_FLOW)/final.def --lef $(CHECK_LEFS) --width 800 \
	  --mark-new-since $(FLOW_BUILD)/final.def --output $(ECO_IMAGE)
