# CHECKS ACROSS BOTH LEVELS
# Flat timing, clock latency and skew, and the combined static drop, each on what the two flows have built so far,
# for the product's levels (flow/common.mk).
# Every check runs on its own and never starts a flow. Each runs at the grade FLAT_GRADE (800 or 900, the flow's by
# default) in a folder of its own; `make flat-800` and `make flat-900` run all four at one grade.
FLAT_GRADE   ?= $(SF_GRADE)
FLAT_SUFFIX  := $(if $(filter 900,$(FLAT_GRADE)),_900,$(if $(filter 800,$(FLAT_GRADE)),,$(error FLAT_GRADE is $(FLAT_GRADE): 800 or 900)))
FLAT         := $(BUILD)/flat$(PRODUCT_SUFFIX)/$(FLAT_GRADE)
FLAT_SCRIPTS := flow/flat
FLAT_CORNERS := SS FF
FLAT_PNR      = SF_GRADE=$(FLAT_GRADE) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) FLAT=$(FLAT) SDC_FUNC=$(SNOOP_FILTER_FUNC) \
    BANK_DIR=$(SF_BANK) TOP_DIR=$(SNOOP_FILTER) SRAM_MACROS="$(SF_BANK_SRAMS)" \
    SDC_SHIFT=$(SNOOP_FILTER_SHIFT) BANK_SDC=$(SF_BANK_FUNC) BANK_VIEWS=$(SNOOP_FILTER_BANK_VIEWS) \
    SPINE_REGISTERS='$(SNOOP_FILTER_SPINE_REGISTERS)'

.PHONY: flat-800 flat-900 flat-timing bank-budgets clock-skew ir-combined flat-inputs $(addprefix flat-timing-,$(FLAT_CORNERS)) \
    $(addprefix clock-skew-,$(FLAT_CORNERS))

flat-800 flat-900: flat-%:
	@failed=""; for check in flat-timing bank-budgets clock-skew ir-combined; do \
	    $(MAKE) --no-print-directory FLAT_GRADE=$* $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "flat-$*: FAIL at$$failed"; exit 1; fi; echo "flat-$*: pass"

# LEVEL INPUTS
# A level with no final parasitics yet is timed from its latest database: extracted if routed, else estimated
# from placement. The checks say so, and fail.
flat-inputs:
	@for level in sf_bank snoop_filter; do \
	    test -f $$(case $$level in sf_bank) echo $(SF_BANK);; *) echo $(SNOOP_FILTER);; esac)/final/$$level.spef && continue; \
	    rm -rf $(FLAT)/$$level; mkdir -p $(FLAT)/$$level; \
	    echo "$$level has no final parasitics: taking its latest database"; \
	    $(call flow_run,$(FLAT)/$$level/parasitics.log,LEVEL=$$level CORNER=SS $(FLAT_PNR) $(PNR_CMD) $(FLAT_SCRIPTS)/parasitics.tcl); \
	    cat $(FLAT)/$$level/$$level.origin; \
	done

# FLAT TIMING
# One session a corner, with both modes. A session that cannot run fails at once; misses are judged after
# both corners have written their figures.
$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: flat-inputs
	rm -rf $(FLAT)/$*
	@mkdir -p $(FLAT)/$*
	$(call flow_run,$(FLAT)/$*/timing.log,CORNER=$* $(FLAT_PNR) $(PNR_CMD) $(FLAT_SCRIPTS)/timing.tcl)

flat-timing: $(addprefix flat-timing-,$(FLAT_CORNERS))
	@for corner in $(FLAT_CORNERS); do cat $(FLAT)/$$corner/timing.summary; done
	@for corner in $(FLAT_CORNERS); do grep -qx 'verdict pass' $(FLAT)/$$corner/timing.summary || \
	    { echo "flat-timing: FAIL at $$corner"; exit 1; }; done
	@echo "flat-timing: pass"

# BANK PORT BUDGETS
# The delays that flat timing measured outside every bank pin, at both corners, against the bank's budgets at the
# grade
bank-budgets:
	scripts/check_budgets signoff/$(SF_BANK_LEVEL)$(FLAT_SUFFIX).toml $(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(corner)/bank_ports.txt)

# CLOCK LATENCY AND SKEW
# The bank alone, the top alone and both flat, at each corner. A clock without a tree, a skew report that cannot
# be read or a missing input stops the session.
FLAT_CLOCK_LEVELS := sf_bank snoop_filter flat

$(addprefix clock-skew-,$(FLAT_CORNERS)): clock-skew-%: flat-inputs
	@mkdir -p $(FLAT)/clocks
	@for level in $(FLAT_CLOCK_LEVELS); do \
	    rm -f $(FLAT)/clocks/$${level}_$*.txt; \
	    $(call flow_run,$(FLAT)/clocks/$${level}_$*.log,LEVEL=$$level CORNER=$* $(FLAT_PNR) $(PNR_CMD) $(FLAT_SCRIPTS)/clocks.tcl); \
	done

clock-skew: $(addprefix clock-skew-,$(FLAT_CORNERS))
	@for corner in $(FLAT_CORNERS); do for level in $(FLAT_CLOCK_LEVELS); do \
	    cat $(FLAT)/clocks/$${level}_$$corner.txt; \
	    grep -qx 'verdict pass' $(FLAT)/clocks/$${level}_$$corner.txt || failed="$$failed $${level}_$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "clock-skew: FAIL at$$failed"; exit 1; fi
	@echo "clock-skew: pass"

# COMBINED STATIC DROP
# The bank's own drop, from its sign-off run on its current layout, and the top's drop at the banks' supply pins,
# with each bank drawing the power of that run, against the shares of the 2% per rail. The bank's run is the
# grade's, whose power counts the grade's clock.
FLAT_BANK_SIGNOFF ?= $(BUILD)/signoff/$(SF_BANK_LEVEL)$(FLAT_SUFFIX)/report.json

ir-combined:
	rm -rf $(FLAT)/ir
	@mkdir -p $(FLAT)/ir
	scripts/signoff_figures $(FLAT_BANK_SIGNOFF) power_mw ir_drop_pct ir_drop_mv --layout $(SF_BANK)/final/sf_bank.def \
	    > $(FLAT)/ir/bank.figures
	$(call flow_run,$(FLAT)/ir/ir.log,CORNER=TT BANK_FIGURES=$(FLAT)/ir/bank.figures $(FLAT_PNR) $(PNR_CMD) $(FLAT_SCRIPTS)/ir.tcl)
	@cat $(FLAT)/ir/ir.summary
