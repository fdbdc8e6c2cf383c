# simulator runs on the routed netlist
POPPY ?= poppy
SIM_NETLIST ?= $(BUILD)/flow/final.v
SIM_CHAINS ?= $(dir $(SIM_NETLIST))scan_chains.txt
SIM_BUILD ?= $(BUILD)/netlist_sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
FOUR_STATE_CYCLES ?= 5000
GATE_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
GATE_MACROS = $(wildcard rtl/macros/*.sv)
SIM_OPTIONS = --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify
# a grade's patched copy of the gate-level benches, and its clock periods
SIM_GATE_TB ?= tb/gate
SIM_PLUSARGS ?=

.PHONY: scan-shift four-state netlist-sim-tests

# the netlist is copied first, since a layout run may rewrite it during a simulation
# $(1) netlist, $(2) chain table, $(3) run folder
sim_prepare = mkdir -p $(3) && cp $(1) $(3)/netlist.v && cp $(2) $(3)/scan_chains.txt && md5sum $(1) && \
  python3 scripts/gate_cells.py --kit $(GATE_CELL_DIR) --netlist $(3)/netlist.v --output $(3)/cells.v

scan_shift_run = (start=$$(date +%s); $(sim_prepare) && \
  $(POPPY) sim --top scan_shift_tb $(SIM_OPTIONS) $(3)/cells.v $(GATE_MACROS) $(3)/netlist.v \
    $(SIM_GATE_TB)/scan_shift_tb.sv +chains=$(3)/scan_chains.txt > $(3)/scan_shift.log 2>&1; \
  status=$$?; grep -E '^(scan shift|ERROR)' $(3)/scan_shift.log || tail -20 $(3)/scan_shift.log; \
  echo "scan-shift: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status)

four_state_run = (start=$$(date +%s); $(sim_prepare) && \
  $(POPPY) sim --top four_state_tb $(SIM_OPTIONS) $(3)/cells.v $(GATE_MACROS) $(3)/netlist.v \
    $(SIM_GATE_TB)/four_state_tb.sv +cycles=$(FOUR_STATE_CYCLES) $(SIM_PLUSARGS) > $(3)/four_state.log 2>&1; \
  status=$$?; grep -E '^(four state|ERROR)' $(3)/four_state.log || tail -20 $(3)/four_state.log; \
  echo "four-state: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status)

scan-shift:
	$(call scan_shift_run,$(SIM_NETLIST),$(SIM_CHAINS),$(SIM_BUILD)/scan_shift)

four-state:
	$(call four_state_run,$(SIM_NETLIST),$(SIM_CHAINS),$(SIM_BUILD)/four_state)

# each bad input must fail its check, and the log must name every fault that it was given
SIM_BAD = $(SIM_BUILD)/bad_inputs

must_fail = { ! $(call $(1),$(SIM_BAD)/$(2).v,$(SIM_BAD)/$(2).chains.txt,$(SIM_BUILD)/bad/$(2)) \
  || { echo "$(2): the check passed"; exit 1; }; } && \
  while read -r fault; do grep -qF "$$fault" $(SIM_BUILD)/bad/$(2)/*.log \
    || { echo "$(2): '$$fault' not reported"; exit 1; }; done < $(SIM_BAD)/$(2).expect

netlist-sim-tests:
	python3 scripts/bad_netlists.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) --output $(SIM_BAD)
	$(call must_fail,scan_shift_run,scan_swapped)
	$(call must_fail,scan_shift_run,scan_crossed)
	$(call must_fail,scan_shift_run,scan_cut)
	$(call must_fail,scan_shift_run,scan_stuck)
	$(call must_fail,scan_shift_run,scan_short)
	$(call must_fail,scan_shift_run,scan_inverted)
	$(call must_fail,scan_shift_run,scan_long)
	$(call must_fail,four_state_run,four_state_cut)
	@echo "netlist-sim-tests: each check failed on each of its bad inputs"
