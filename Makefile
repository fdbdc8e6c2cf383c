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

clean:
	rm -rf $(BUILD)/*
