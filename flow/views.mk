# views of the routed block for a top level
VIEWS_DIR ?= $(BUILD)/views
VIEW_WORK = $(VIEWS_DIR)/work
VIEW_LOGS = $(VIEWS_DIR)/logs
VIEW_THREADS := 4
export VIEWS_DIR

.PHONY: views view-checks view-check-tests

# the final files are named by their full paths, which no rule of the flow matches: a view is remade
# when they change, but asking for a view never reruns a stage of the flow (make gds writes them)
FINAL_DIR = $(abspath $(FLOW_BUILD))

VIEW_GDS = $(VIEWS_DIR)/$(TOP).gds
VIEW_LEF = $(VIEWS_DIR)/$(TOP).lef
VIEW_NETLISTS = $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v
VIEW_SPEF = $(VIEWS_DIR)/$(TOP)_max.spef $(VIEWS_DIR)/$(TOP)_min.spef
VIEW_SDC = $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
VIEW_LIBS = $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIBS)

# one session a step, with its log and run time
# $(1) script, $(2) log name, $(3) environment
run_view = mkdir -p $(VIEW_WORK) $(VIEW_LOGS) && start=$$(date +%s) && \
  { $(3) $(PNR) -exit -no_init -threads $(VIEW_THREADS) $(1) > $(VIEW_LOGS)/$(2).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(2).log; exit 1; }; } && \
  echo "$(2): $$(( $$(date +%s) - start )) s"

$(VIEW_GDS): $(FINAL_DIR)/final.gds scripts/check_gds_top.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/check_gds_top.py --gds $< --top $(TOP)
	cp $< $@

$(VIEW_LEF) $(VIEW_NETLISTS) &: $(FINAL_DIR)/final.odb flow/views_abstract.tcl
	$(call run_view,flow/views_abstract.tcl,abstract)

$(VIEW_SPEF) &: $(FINAL_DIR)/final.odb $(PLATFORM_DIR)/rcx_patterns.rules flow/views_spef.tcl
	$(call run_view,flow/views_spef.tcl,spef)

# clock arrivals and port slacks of the block under its own constraints, one mode and corner a session
$(VIEW_WORK)/block_%.txt $(VIEW_WORK)/block_%.ports: $(FINAL_DIR)/final.odb $(VIEW_SPEF) $(SDC_FILE) $(SHIFT_SDC_FILE) \
  flow/views_corner.tcl flow/views_block_timing.tcl
	$(call run_view,flow/views_block_timing.tcl,block_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

$(VIEWS_DIR)/$(TOP)_func.sdc: $(SDC_FILE) $(VIEW_WORK)/block_func_slow.txt $(VIEW_WORK)/block_func_fast.txt scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py --sdc $< --slow $(word 2,$^) --fast $(word 3,$^) --output $@

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(SHIFT_SDC_FILE) $(VIEW_WORK)/block_shift_slow.txt $(VIEW_WORK)/block_shift_fast.txt scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py --sdc $< --slow $(word 2,$^) --fast $(word 3,$^) --output $@

$(VIEW_WORK)/$(TOP)_func_model.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/final.odb $(VIEW_SPEF) $(VIEW_WORK)/$(TOP)_func_model.sdc flow/views_corner.tcl \
  flow/views_liberty.tcl
	$(call run_view,flow/views_liberty.tcl,liberty_$*,VIEW_CORNER=$(if $(filter ss,$*),slow,fast))

# read-back checks
VIEW_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LEF_CHECK = python3 scripts/check_lef_view.py --def $(FINAL_DIR)/final.def --netlist $(VIEWS_DIR)/$(TOP).v \
  --tech $(VIEW_TECH_LEF) --top $(TOP) --top-layer M7

# the model is timed in a one-instance wrapper with the stand-alone constraints, against the block
# under its own constraints: setup of every port at the slow corner, hold at the fast one, and the
# block without the pessimism removal on the clock path it shares with the budgets' reference register
# resets and scan inputs are left out: set_max_delay -ignore_clock_latency bounds them, which the
# model's checks can't carry, since they hold the clock tree's latency
LIBERTY_TOLERANCE := 10
LIBERTY_SKIP := rst_* scan_in*

# $(1) slow model, $(2) fast model, $(3) name of the run
liberty_check = \
  $(call run_view,flow/views_model_timing.tcl,$(3)_slow,VIEW_CORNER=slow VIEW_LIBERTY=$(1) VIEW_PORTS=$(VIEW_WORK)/$(3)_slow.ports) && \
  $(call run_view,flow/views_model_timing.tcl,$(3)_fast,VIEW_CORNER=fast VIEW_LIBERTY=$(2) VIEW_PORTS=$(VIEW_WORK)/$(3)_fast.ports) && \
  python3 scripts/check_liberty_view.py --block-slow $(VIEW_WORK)/block_func_slow.ports \
    --model-slow $(VIEW_WORK)/$(3)_slow.ports --block-fast $(VIEW_WORK)/block_func_fast.ports \
    --model-fast $(VIEW_WORK)/$(3)_fast.ports --skip $(LIBERTY_SKIP) --tolerance $(LIBERTY_TOLERANCE)

# read on the final netlist with the slow extraction; the log is judged even where the session failed
# $(1) constraints, $(2) mode, $(3) name of the run
sdc_check = mkdir -p $(VIEW_WORK) $(VIEW_LOGS) && \
  { VIEW_CORNER=slow VIEW_MODE=$(2) VIEW_SDC=$(1) VIEW_REPORT=$(VIEW_WORK)/$(3).check_setup \
    $(PNR) -exit -no_init -threads $(VIEW_THREADS) flow/views_sdc_check.tcl > $(VIEW_LOGS)/$(3).log 2>&1; \
    status=$$?; python3 scripts/check_sdc_view.py --log $(VIEW_LOGS)/$(3).log --mode $(2) && test $$status -eq 0; }

view-checks: views $(VIEW_WORK)/block_func_slow.ports $(VIEW_WORK)/block_func_fast.ports
	$(PYTHON_EXE) scripts/check_gds_top.py --gds $(VIEW_GDS) --top $(TOP)
	$(LEF_CHECK) --lef $(VIEW_LEF)
	python3 scripts/liberty_wrapper.py --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) --output $(VIEW_WORK)/$(TOP)_wrapper.v
	$(call liberty_check,$(VIEWS_DIR)/$(TOP)_ss.lib,$(VIEWS_DIR)/$(TOP)_ff.lib,model_func)
	$(call sdc_check,$(VIEWS_DIR)/$(TOP)_func.sdc,func,sdc_func)
	$(call sdc_check,$(VIEWS_DIR)/$(TOP)_shift.sdc,shift,sdc_shift)
	@echo "view-checks: every view read back"

# each read-back check on planted bad views
BAD_VIEWS = $(VIEW_WORK)/bad_inputs

view-check-tests: views $(VIEW_WORK)/block_func_slow.ports $(VIEW_WORK)/block_func_fast.ports
	python3 scripts/bad_views.py --views $(VIEWS_DIR) --top $(TOP) --output $(BAD_VIEWS)
	! $(PYTHON_EXE) scripts/check_gds_top.py --gds $(BAD_VIEWS)/top.gds --top $(TOP)
	! $(LEF_CHECK) --lef $(BAD_VIEWS)/size.lef
	! $(LEF_CHECK) --lef $(BAD_VIEWS)/edge.lef
	! $(LEF_CHECK) --lef $(BAD_VIEWS)/pins.lef
	! $(LEF_CHECK) --lef $(BAD_VIEWS)/supply.lef
	! $(LEF_CHECK) --lef $(BAD_VIEWS)/layer.lef
	python3 scripts/liberty_wrapper.py --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) --output $(VIEW_WORK)/$(TOP)_wrapper.v
	! ( $(call liberty_check,$(BAD_VIEWS)/setup_ss.lib,$(VIEWS_DIR)/$(TOP)_ff.lib,bad_setup) )
	! ( $(call sdc_check,$(BAD_VIEWS)/name.sdc,func,bad_sdc_name) )
	! ( $(call sdc_check,$(BAD_VIEWS)/unconstrained.sdc,func,bad_sdc_unconstrained) )
	! ( $(call sdc_check,$(BAD_VIEWS)/parse.sdc,shift,bad_sdc_parse) )
	@echo "view-check-tests: every read-back check failed on its bad view"
