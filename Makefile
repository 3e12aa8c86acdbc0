SHELL := /bin/bash
BUILD := build

.PHONY: all model bench synth place signoff clean

all: place

include tools/tools.mk
-include protocol/model.mk
-include tb/bench.mk
-include flow/sf_bank.mk
-include flow/snoop_filter.mk

clean:
	rm -rf $(BUILD)/*
