# static ir drop of the final layout at the workload's power, the project's own estimate beside sign-off's ir check
# it reads the power group of a sign-off run, which the fast grade makes with
#   signoff run signoff/rlc_ul_fast.toml --only power --out build/signoff/ir_estimate_power
# like the views, it never reruns a stage of the flow, so it reads the final layout as it stands
IR_ESTIMATE_POWER ?= $(BUILD)/signoff/$(TOP)
IR_ESTIMATE_CONFIG ?= signoff/$(TOP).toml
IR_ESTIMATE_NETS := VDD VSS
IR_ESTIMATE_THREADS := 4
IR_ESTIMATE_DIR = $(FLOW_BUILD)/ir_estimate
IR_ESTIMATE_REPORT = $(FLOW_BUILD)/reports/ir_estimate.txt

.PHONY: ir-estimate fast-ir-estimate

# the macros at sign-off's grid figure (power.macro_mw), then at their own figures of the power run
ir-estimate: flow/ir_estimate.tcl scripts/ir_estimate.py
	rm -rf $(IR_ESTIMATE_DIR) $(IR_ESTIMATE_REPORT)
	mkdir -p $(IR_ESTIMATE_DIR) $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	python3 scripts/ir_estimate.py inputs --power $(IR_ESTIMATE_POWER) --config $(IR_ESTIMATE_CONFIG) \
	  --macros $(MACRO_NAMES) --output $(IR_ESTIMATE_DIR)
	IR_ESTIMATE_DIR=$(IR_ESTIMATE_DIR) IR_ESTIMATE_NETS="$(IR_ESTIMATE_NETS)" \
	  $(PNR) -exit -no_init -threads $(IR_ESTIMATE_THREADS) flow/ir_estimate.tcl > $(FLOW_BUILD)/logs/ir_estimate.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/ir_estimate.log; exit 1; }
	python3 scripts/ir_estimate.py report --log $(FLOW_BUILD)/logs/ir_estimate.log --settings grid workload \
	  --nets $(IR_ESTIMATE_NETS) --macro-power $(IR_ESTIMATE_DIR)/macro_power.tsv \
	  --output $(IR_ESTIMATE_REPORT)
	cat $(IR_ESTIMATE_REPORT)

fast-ir-estimate:
	$(MAKE) --no-print-directory $(FAST_FLOW_VARS) IR_ESTIMATE_POWER=$(BUILD)/signoff/ir_estimate_power \
	  IR_ESTIMATE_CONFIG=signoff/rlc_ul_fast.toml ir-estimate
