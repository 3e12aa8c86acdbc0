SHELL := /bin/bash
BUILD := build

.PHONY: all model bench synth place ci ci-function ci-early clean

all: place

include tools/tools.mk
-include protocol/model.mk
-include tb/bench.mk
-include flow/sf_bank.mk
-include flow/snoop_filter.mk
-include flow/flat.mk

# CONTINUOUS INTEGRATION
# Sign-off's function checks on both levels, the bank's flow through placement with its equivalence proof,
# early sign-off and floorplan check, then the top's early sign-off on its synthesized netlist.
CI_CORES ?= 14

ci: ci-function ci-flow ci-early

ci-function:
	signoff lock
	signoff run signoff/snoop_filter.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(BUILD)/ci/snoop_filter_function
	signoff run signoff/sf_bank.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(BUILD)/ci/sf_bank_function

ci-early: sf_bank-views snoop_filter-synth
	signoff run signoff/snoop_filter.toml --early $(SNOOP_FILTER_NETLIST) --out $(BUILD)/ci/snoop_filter_early

clean:
	rm -rf $(BUILD)/*

-include scripts/checks.mk
