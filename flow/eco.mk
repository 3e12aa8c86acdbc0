# ECO STAGE OF BOTH LEVELS
# After routing, the last repairs of setup, hold and the limits on sign-off's parasitics, then fillers and the
# router's checks. Included after flow/sf_bank.mk and flow/snoop_filter.mk, whose variables it reads. ECO_FLAGS
# passes further variables to both sessions (ECO_SETUP_TARGET and ECO_HOLD_TARGET, in ps).
ECO_FLAGS ?=
ECO_COMMON := flow/eco.tcl flow/layout.tcl tools/routed_repair.tcl

$(eval $(call content_stamp,$(SF_BANK),eco,$(SF_BANK)/routed.odb $(SF_BANK_SCRIPTS)/eco.tcl $(ECO_COMMON) \
    $(SF_BANK_LATE)))
$(SF_BANK)/eco.odb: $(SF_BANK)/stamps/eco.sha256
	$(call flow_run,$(SF_BANK)/eco.log,$(SF_BANK_PNR) $(SF_BANK_SCENES) $(ECO_FLAGS) $(PNR_CMD) \
	    $(SF_BANK_SCRIPTS)/eco.tcl)
	grep '^eco:' $(SF_BANK)/eco.log

$(eval $(call content_stamp,$(SNOOP_FILTER),eco,$(SNOOP_FILTER)/routed.odb $(SNOOP_FILTER_SCRIPTS)/eco.tcl \
    $(SNOOP_FILTER_SCRIPTS)/repair.tcl $(ECO_COMMON) $(SNOOP_FILTER_BANK_LEF) $(SNOOP_FILTER_LATE) \
    $(SNOOP_FILTER_REPAIR_INPUTS)))
$(SNOOP_FILTER)/eco.odb: $(SNOOP_FILTER)/stamps/eco.sha256
	@mkdir -p $(SNOOP_FILTER)/logs $(SNOOP_FILTER)/reports
	$(call flow_run,$(SNOOP_FILTER)/logs/eco_budgets.log,$(SNOOP_FILTER_PNR) $(SNOOP_FILTER_REPAIR) ECO_PASS=budgets \
	    $(ECO_FLAGS) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/eco.tcl)
	grep '^eco:' $(SNOOP_FILTER)/logs/eco_budgets.log
	$(call flow_run,$(SNOOP_FILTER)/logs/eco.log,$(SNOOP_FILTER_PNR) $(SNOOP_FILTER_SCENES) ECO_PASS=signoff \
	    $(ECO_FLAGS) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/eco.tcl)
	grep '^eco:' $(SNOOP_FILTER)/logs/eco.log

.PHONY: sf_bank-eco snoop_filter-eco
sf_bank-eco: $(SF_BANK)/eco.odb
snoop_filter-eco: $(SNOOP_FILTER)/eco.odb
