SHELL := /bin/bash
BUILD := build

.PHONY: all model bench synth place ci ci-function ci-function-w256-top ci-layout ci-base-layout ci-early ci-early-800 ci-early-900 clean signoff views pictures release-2.0-identity

# Both products to their final layouts: the base one first, since the derivative's top is its layout
all:
	$(MAKE) --no-print-directory snoop_filter-final
	$(MAKE) --no-print-directory snoop_filter_w256-final

include tools/tools.mk
include flow/common.mk
-include protocol/model.mk
-include tb/bench.mk
-include flow/sf_bank.mk
-include flow/snoop_filter.mk
-include flow/eco.mk
-include flow/flat.mk
-include flow/histogram.mk

# CONTINUOUS INTEGRATION
# Sign-off's function checks on both levels (coverage since the RTL freeze), and on the derivative W256's bank and
# its design and bench at the top, the ring check of make checks, both products' banks through placement with the
# equivalence proof, early sign-off and floorplan check, then the top's early sign-off on its synthesized netlist. The early sign-off runs at 800 MHz
# and at the 900 MHz grade.
CI_CORES ?= 10

# The layout steps run mostly on one to four threads, so they go side by side with the function checks, which take
# the other cores. The derivative top's design and bench, one thread each, and the ring's hold and reset check,
# a few seconds on two threads, run beside both.
ci:
	$(MAKE) --no-print-directory -j 4 ci-function ci-layout ci-function-w256-top check-ring

# Both products' banks through placement side by side, four threads each. The base bank's tree, routing and views,
# which the top's early sign-off reads, and the top's synthesis start once the bank is placed, beside its checks.
ci-layout:
	$(MAKE) --no-print-directory -j 2 ci-base-layout w256-ci-flow
	$(MAKE) --no-print-directory ci-early

ci-base-layout:
	$(MAKE) --no-print-directory ci-flow-place
	$(MAKE) --no-print-directory -j 3 ci-flow-checks sf_bank-views snoop_filter-synth

ci-function:
	signoff lock
	signoff run signoff/snoop_filter.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/snoop_filter_function
	signoff run signoff/sf_bank.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/sf_bank_function
	signoff run signoff/sf_bank_w256.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/sf_bank_w256_function

ci-function-w256-top:
	signoff run signoff/snoop_filter_w256.toml --only lock,design,bench -j 2 --out $(BUILD)/ci/snoop_filter_w256_function

# The top's early sign-off at both frequencies side by side, once the bank's views and the top's netlist exist
ci-early: sf_bank-views snoop_filter-synth
	$(MAKE) --no-print-directory -j 2 ci-early-800 ci-early-900

ci-early-800:
	signoff run signoff/snoop_filter.toml --early $(SNOOP_FILTER_NETLIST) --out $(BUILD)/ci/snoop_filter_early

ci-early-900:
	signoff run signoff/snoop_filter_900.toml --early $(SNOOP_FILTER_NETLIST) --out $(BUILD)/ci/snoop_filter_900_early

clean:
	rm -rf $(BUILD)/*

# DERIVATIVE W256
# The derivative's targets are the base ones with the product named: make sf_bank_w256-final runs sf_bank-final,
# make snoop_filter_w256_900-signoff runs snoop_filter_900-signoff, and make w256-checks runs checks, each with
# SF_PRODUCT=w256.
ifeq ($(SF_PRODUCT),base)
sf_bank_w256_900-%:
	$(MAKE) --no-print-directory SF_PRODUCT=w256 sf_bank_900-$*
sf_bank_w256-%:
	$(MAKE) --no-print-directory SF_PRODUCT=w256 sf_bank-$*
snoop_filter_w256_900-%:
	$(MAKE) --no-print-directory SF_PRODUCT=w256 snoop_filter_900-$*
snoop_filter_w256-%:
	$(MAKE) --no-print-directory SF_PRODUCT=w256 snoop_filter-$*
w256-%:
	$(MAKE) --no-print-directory SF_PRODUCT=w256 $*

# The locked testbench's targets build the base design only. The derivative's bench is sign-off's bench check
# (make ci-function) and the latency check of make w256-checks.
w256-bench%:
	@echo "w256-bench$*: the testbench's make targets run the base design; use signoff run signoff/sf_bank_w256.toml --only design,bench"; exit 1
endif

-include scripts/checks.mk

# SIGN-OFF
# Both products rebuilt to GDS at the 900 MHz grade with their hand-off views, the equivalence proofs of the placed
# netlists, whole sign-off runs of each bank and then of its top, each at 800 MHz (the specification's targets)
# and at the 900 MHz grade, the project's own checks, and the checks across both levels at each frequency. The
# steps run SIGNOFF_PARALLEL at a time, each after the steps whose results it reads, and every step runs even when
# one before it has failed. The top's four whole runs take their turns, one at a time, since one of them takes a
# large share of the machine's memory, and the base bank's runs wait for the top's final layout, which those four
# need first. Each step's output goes to its log in $(BUILD)/signoff/steps, and the target fails at
# the end, naming the steps that failed. The sign-off configurations read build/, so BUILD must stay build.
SIGNOFF_PARALLEL ?= 3
SIGNOFF_STEP_LOGS := $(BUILD)/signoff/steps

# $(call signoff_step,NAME,STEPS BEFORE): the step that runs make NAME
define signoff_step
signoff-step-$(1): $(addprefix signoff-step-,$(2))
	@start=$$$$(date +%s); $$(MAKE) --no-print-directory -j1 -k $(1) > $(SIGNOFF_STEP_LOGS)/$(1).log 2>&1; status=$$$$?; \
	    echo "signoff: $(1) exit $$$$status, $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/signoff/steps.txt; \
	    [ $$$$status -eq 0 ] || { tail -n 30 $(SIGNOFF_STEP_LOGS)/$(1).log; echo $(1) >> $(BUILD)/signoff/failed.txt; }
endef

SIGNOFF_STEPS := \
    sf_bank-final: \
    sf_bank-views:sf_bank-final \
    snoop_filter-final:sf_bank-views \
    views:snoop_filter-final \
    sf_bank-equiv:sf_bank-final \
    snoop_filter-equiv:snoop_filter-final \
    sf_bank-signoff:sf_bank-views,snoop_filter-final \
    sf_bank_900-signoff:sf_bank-views,snoop_filter-final \
    snoop_filter-signoff:sf_bank-signoff,snoop_filter-final,snoop_filter_w256_900-signoff \
    snoop_filter_900-signoff:sf_bank_900-signoff,snoop_filter-final,snoop_filter-signoff \
    checks:snoop_filter-final \
    flat-800:sf_bank-signoff,snoop_filter-final \
    flat-900:sf_bank_900-signoff,snoop_filter-final \
    sf_bank_w256-final: \
    sf_bank_w256-views:sf_bank_w256-final \
    snoop_filter_w256-final:sf_bank_w256-views,snoop_filter-final \
    w256-views:snoop_filter_w256-final,views \
    sf_bank_w256-equiv:sf_bank_w256-final \
    sf_bank_w256-signoff:sf_bank_w256-views \
    sf_bank_w256_900-signoff:sf_bank_w256-views \
    snoop_filter_w256-signoff:sf_bank_w256-signoff,snoop_filter_w256-final \
    snoop_filter_w256_900-signoff:sf_bank_w256_900-signoff,snoop_filter_w256-final,snoop_filter_w256-signoff \
    w256-checks:snoop_filter_w256-final,sf_bank-views \
    w256-flat-800:sf_bank_w256-signoff,snoop_filter_w256-final \
    w256-flat-900:sf_bank_w256_900-signoff,snoop_filter_w256-final

$(foreach step,$(SIGNOFF_STEPS),$(eval $(call signoff_step,$(word 1,$(subst :, ,$(step))),$(subst $(comma), ,$(word 2,$(subst :, ,$(step)))))))

.PHONY: $(foreach step,$(SIGNOFF_STEPS),signoff-step-$(word 1,$(subst :, ,$(step))))

signoff:
	@test "$(BUILD)" = build || { echo "signoff: the configurations in signoff/ read build/, so BUILD must be build"; exit 1; }
	@mkdir -p $(SIGNOFF_STEP_LOGS)
	@: > $(BUILD)/signoff/steps.txt; : > $(BUILD)/signoff/failed.txt
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(foreach step,$(SIGNOFF_STEPS),signoff-step-$(word 1,$(subst :, ,$(step))))
	@if [ -s $(BUILD)/signoff/failed.txt ]; then echo "signoff: FAIL at $$(sort $(BUILD)/signoff/failed.txt | tr '\n' ' ')" | \
	    tee -a $(BUILD)/signoff/steps.txt; exit 1; fi; \
	echo "signoff: every step passed" | tee -a $(BUILD)/signoff/steps.txt

# RELEASE 2.0 REBUILT
# The base product's synthesized and final netlists, DEFs, GDS and spare lists against release 2.0's, whose full
# hashes runs/release-2.0.sha256 holds. It passes at release 2.1 (71b2970) and is outside make signoff, since
# later RTL changes the banks and therefore both levels.
release-2.0-identity:
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release-2.0.sha256

# HAND-OFF VIEWS
# Each level's GDS, abstract, timing model at each corner, scanned netlist, parasitics at SS and FF, the
# constraints of each mode at each grade (LEVEL_800 and LEVEL_900) as a session on the final layout writes them,
# and the list of spare cells, in build/handoff/LEVEL for the product's levels (sf_bank and snoop_filter, or
# sf_bank_w256 and snoop_filter_w256), named by module. The kit has one set of extraction rules, so both corners'
# parasitics are the same extraction.
HANDOFF := $(BUILD)/handoff

handoff_level = cp $(addprefix $(2)/final/$(1),.gds .v) $(3)/$(1).lef \
    $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib) $(HANDOFF)/$(5) && \
    cp $(2)/spares.txt $(HANDOFF)/$(5)/$(1).spares && \
    $(foreach corner,SS FF,cp $(2)/final/$(1).spef $(HANDOFF)/$(5)/$(1)_$(corner).spef &&) \
    $(foreach grade,800 900,$(call flow_run,$(HANDOFF)/$(5)/sdc_$(grade).log,$(4) SF_GRADE=$(grade) CORNERS=SS LEVEL=$(1) \
        FINAL=$(2)/final OUTPUT=$(HANDOFF)/$(5)/$(1)_$(grade) $(PNR_CMD) flow/grade_sdc.tcl) && rm $(HANDOFF)/$(5)/sdc_$(grade).log &&) true

views: sf_bank-final sf_bank-views snoop_filter-final snoop_filter-views
	rm -rf $(HANDOFF)/$(SF_BANK_LEVEL) $(HANDOFF)/$(SNOOP_FILTER_LEVEL)
	@mkdir -p $(HANDOFF)/$(SF_BANK_LEVEL) $(HANDOFF)/$(SNOOP_FILTER_LEVEL)
	$(call handoff_level,sf_bank,$(SF_BANK),$(SF_BANK_VIEWS),$(SF_BANK_PNR),$(SF_BANK_LEVEL))
	$(call handoff_level,snoop_filter,$(SNOOP_FILTER),$(SNOOP_FILTER_VIEWS),$(SNOOP_FILTER_PNR),$(SNOOP_FILTER_LEVEL))
	@ls -l $(HANDOFF)/$(SF_BANK_LEVEL) $(HANDOFF)/$(SNOOP_FILTER_LEVEL)

# README PICTURES
# The placed layouts, committed in runs/, each noted as generated
note_picture = python3 flow/note_png.py $< $@ "Generated by make pictures (flow/picture.tcl) from the placed layout of $(1)"

runs/sf_bank_placed.png: $(SF_BANK)/sf_bank_placed.png flow/note_png.py
	$(call note_picture,sf_bank)

runs/snoop_filter_placed.png: $(SNOOP_FILTER)/snoop_filter_placed.png flow/note_png.py
	$(call note_picture,snoop_filter)

runs/sf_bank_w256_placed.png: flow/note_png.py
	$(MAKE) --no-print-directory SF_PRODUCT=w256 sf_bank-picture
	python3 flow/note_png.py $(BUILD)/sf_bank_w256/sf_bank_placed.png $@ \
	    "Generated by make pictures (flow/picture.tcl) from the placed layout of sf_bank_w256"

pictures: runs/sf_bank_placed.png runs/snoop_filter_placed.png runs/sf_bank_w256_placed.png
