# rlc_ul build
TOP := rlc_ul
BUILD := build
THREADS ?= 8

.PHONY: all synth floorplan place route final signoff bench early checks model ci clean

all: place

include tools/tools.mk
include flow/flow.mk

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
