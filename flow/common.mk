# FLOW MACROS SHARED BY BOTH LEVELS
FLOW_HOME ?= /opt/orfs/flow

.PHONY: FORCE

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its stamp holds their hashes and is
# rewritten only when these differ. The new hashes go to a file of the shell's own, since makes of both products
# may check one stamp at once.
# $(call content_stamp,FOLDER,NAME,FILES): the rule for FOLDER/stamps/NAME.sha256
define content_stamp
$(1)/stamps/$(2).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(3) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# PRODUCTS
# Release 2.0's block (SF_PRODUCT=base) and the derivative W256 (SF_PRODUCT=w256), whose banks hold their row in
# one 256x256 SRAM. One flow serves both: the product names the levels' folders, the bank's SRAMs and the RTL
# defines. The derivative's top is the base top's layout with the derivative banks in place.
SF_PRODUCT ?= base
ifeq ($(SF_PRODUCT),base)
SF_BANK_LEVEL      := sf_bank
SNOOP_FILTER_LEVEL := snoop_filter
SF_BANK_SRAMS      := fakeram_256x64 fakeram_256x128
SF_BANK_DEFINES    :=
SF_BANK_CLOCK_SLOW := 1
SF_BANK_CLOCK_SHIFT :=
else ifeq ($(SF_PRODUCT),w256)
SF_BANK_LEVEL      := sf_bank_w256
SNOOP_FILTER_LEVEL := snoop_filter_w256
SF_BANK_SRAMS      := fakeram7_256x256
SF_BANK_DEFINES    := SF_BANK_W256
SF_BANK_CLOCK_SLOW := 1
SF_BANK_CLOCK_SHIFT := 8
else
$(error SF_PRODUCT is $(SF_PRODUCT): base or w256)
endif
PRODUCT_SUFFIX := $(if $(filter w256,$(SF_PRODUCT)),_w256)

# SPEED GRADE
# The flow closes both levels at the 900 MHz grade, and the one layout of each level is signed off at 800 and at
# 900 MHz. The constraints take the period and the bank's port budgets from SF_GRADE (800 or 900); the file
# $(BUILD)/grade holds it, so that the stages redo when it changes. GRADE_BANK_CONFIG is the bank's sign-off
# configuration of the grade, whose port budgets the top's repair views take.
SF_GRADE ?= 900
export SF_GRADE
GRADE_PERIOD_800 := 1250
GRADE_PERIOD_900 := 1111
GRADE_PERIOD := $(GRADE_PERIOD_$(SF_GRADE))
ifeq ($(GRADE_PERIOD),)
$(error SF_GRADE is $(SF_GRADE): 800 or 900)
endif
GRADE_BANK_CONFIG := signoff/$(SF_BANK_LEVEL)$(if $(filter 900,$(SF_GRADE)),_900).toml

$(BUILD)/grade: FORCE
	@mkdir -p $(@D)
	@echo "$(SF_GRADE)" > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# $(call flow_run,LOG,COMMAND): the command with its log kept, and the log's end shown on failure
flow_run = ( $(2) ) > $(1) 2>&1 || { tail -40 $(1); echo "failed: see $(1)"; exit 1; }

# Width in pixels of the layout pictures, jobs of a sign-off run, and its further options (--record writes
# runs/signoff.csv anew)
PICTURE_WIDTH ?= 300
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

# LAYOUT VIEWS
# $(call layout_views,LEVEL,FOLDER,SDC,PIN_LAYER,INPUTS,ENVIRONMENT): the rules for FOLDER/views, written from the
# final layout in FOLDER/final: LEVEL_CORNER.lib and the registers' mean clock arrival LEVEL_CORNER.arrival at each of
# VIEW_CORNERS, and LEVEL.lef. Each corner's timing model
# comes from a session of its own, with SDC less its driving cells, and the slow session writes the abstract, whose
# supply pins are the straps on PIN_LAYER. INPUTS are the sessions' further inputs, ENVIRONMENT their variables.
VIEW_CORNERS := SS TT FF

define layout_views
$(2)/views/$(1).sdc: $(3)
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(2)/final/$(1).def $(2)/final/$(1).spef: $(2)/final/$(1).gds

$(call content_stamp,$(2),views,$(2)/final/$(1).def $(2)/final/$(1).spef $(2)/views/$(1).sdc flow/views.tcl $(5))

$(2)/views/$(1).lef: $(2)/stamps/views.sha256
	for corner in $(VIEW_CORNERS); do \
	    $(call flow_run,$(2)/views/views_$$$$corner.log,$(6) LEVEL=$(1) FINAL=$(2)/final VIEWS=$(2)/views \
	        CORNER=$$$$corner SDC=$(2)/views/$(1).sdc SUPPLY_PIN_LAYER=$(4) $(PNR_CMD) flow/views.tcl); \
	    grep '^views:' $(2)/views/views_$$$$corner.log; \
	done

$(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib $(2)/views/$(1)_$(corner).arrival): $(2)/views/$(1).lef
endef
