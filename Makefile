# rlc_ul build
TOP := rlc_ul
BUILD := build
THREADS ?= 8

.PHONY: all synth floorplan place route final signoff signoff-1.0 signoff-fast signoff-spare signoff-rules bench early checks model ci clean

all: place

include tools/tools.mk
include tools/eco.mk
include tools/netlist_sim.mk
include tools/fast.mk
include tools/spare.mk
include flow/flow.mk
include flow/views.mk
include flow/ir_estimate.mk
include eco/eco.mk
include fast/fast.mk
include spare/spare.mk
include rules/rules.mk
include checks/checks.mk

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/bench

# constraints and taps on the placed design
EARLY_LAYOUT ?= $(BUILD)/flow/3_place.def

early: $(EARLY_LAYOUT)
	signoff run signoff/$(TOP).toml --early $(EARLY_LAYOUT) --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/*

model:
	THREADS=4 sh model/murphi/run_models.sh $(BUILD)/model

model-faults:
	sh model/murphi/run_faults.sh $(BUILD)/model/faults

ci:
	bash scripts/ci.sh

# release 1.1: release 1.0 to gds, the eco, the project's checks, and the sign-off command in full
signoff:
	bash scripts/signoff.sh

# release 1.0 alone, as it was signed off
signoff-1.0:
	bash scripts/signoff_1_0.sh

# release 2.0, the 1228.8 MHz grade: what its frozen start and pin check need, the grade to gds, the project's
# checks and the sign-off command in full
signoff-fast:
	bash scripts/signoff_fast.sh

# release 2.1, the grade with spare cells: releases 1.0, 1.1 and 2.0 byte for byte, 2.1 to gds with its checks and
# the grade's tests, the metal-only change's trial, and the sign-off command in full
signoff-spare:
	bash scripts/signoff_spare.sh

# release 2.2 from a clean checkout
signoff-rules:
	bash scripts/signoff_rules.sh

# unit benches of the engine, the pool with delivery, and the reorder manager
UNIT_FLAGS := --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0

unit-benches:
	mkdir -p $(BUILD)/unit
	verilator $(UNIT_FLAGS) --top-module engine_tb -f tb/engine_tb.f --Mdir $(BUILD)/unit/engine
	$(BUILD)/unit/engine/Vengine_tb
	verilator $(UNIT_FLAGS) --top-module pool_delivery_tb --Mdir $(BUILD)/unit/pool rtl/rlc_pkg.sv \
	  rtl/macros/fakeram_256x128.sv rtl/sram_256x128_wrap.sv rtl/descriptor_pool.sv rtl/delivery.sv tb/pool_delivery_tb.sv
	$(BUILD)/unit/pool/Vpool_delivery_tb
	verilator $(UNIT_FLAGS) --top-module reorder_tb --Mdir $(BUILD)/unit/reorder rtl/rlc_pkg.sv \
	  rtl/macros/fakeram7_2048x39.sv rtl/sram_2048x39_wrap.sv rtl/reorder_job_fifo.sv rtl/reorder_segment.sv \
	  rtl/reorder_manager.sv tb/reorder_tb.sv
	$(BUILD)/unit/reorder/Vreorder_tb
