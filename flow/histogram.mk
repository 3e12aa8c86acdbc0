# SETUP SLACK BY PATH GROUP
# The worst setup path to every endpoint, put into path groups, with each group's slack as a histogram, at the
# slow corner in the functional mode: the bank alone, the top alone with the bank's timing view, and both flat.
# Each reads what the flows have built and never starts a flow stage, so a missing database stops it. The level
# targets read the placed database unless HISTOGRAM_DB names another. Flat timing takes the final layouts, or
# the latest databases as flat-inputs gives them.
HISTOGRAM := $(BUILD)/histogram$(PRODUCT_SUFFIX)

.PHONY: sf_bank-histogram snoop_filter-histogram flat-histogram

sf_bank-histogram: HISTOGRAM_DB ?= $(SF_BANK)/placed.odb
snoop_filter-histogram: HISTOGRAM_DB ?= $(SNOOP_FILTER)/placed.odb

sf_bank-histogram:
	@mkdir -p $(HISTOGRAM)
	rm -f $(HISTOGRAM)/sf_bank.txt
	$(call flow_run,$(HISTOGRAM)/sf_bank.log,$(SF_BANK_PNR) CORNER=SS DATABASE=$(HISTOGRAM_DB) \
	    REPORT=$(HISTOGRAM)/sf_bank.txt $(PNR_CMD) $(SF_BANK_SCRIPTS)/histogram.tcl)
	cat $(HISTOGRAM)/sf_bank.txt

snoop_filter-histogram:
	@mkdir -p $(HISTOGRAM)
	rm -f $(HISTOGRAM)/snoop_filter.txt
	$(call flow_run,$(HISTOGRAM)/snoop_filter.log,$(SNOOP_FILTER_PNR) CORNER=SS DATABASE=$(HISTOGRAM_DB) \
	    REPORT=$(HISTOGRAM)/snoop_filter.txt $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/histogram.tcl)
	cat $(HISTOGRAM)/snoop_filter.txt

flat-histogram: flat-inputs
	@mkdir -p $(HISTOGRAM)
	rm -f $(HISTOGRAM)/flat.txt
	$(call flow_run,$(HISTOGRAM)/flat.log,CORNER=SS $(FLAT_PNR) REPORT=$(HISTOGRAM)/flat.txt $(PNR_CMD) \
	    $(FLAT_SCRIPTS)/histogram.tcl)
	cat $(HISTOGRAM)/flat.txt
