# TOP LEVEL
SNOOP_FILTER          := $(BUILD)/snoop_filter
SNOOP_FILTER_SCRIPTS  := flow/snoop_filter
SNOOP_FILTER_FUNC     := constraints/snoop_filter.func.sdc
SNOOP_FILTER_COMMON   := $(SNOOP_FILTER_SCRIPTS)/libraries.tcl flow/sf_bank/checks.tcl

# The spine's units, found in rtl/ by file name. The bank is a black box, timed by its slow view.
SNOOP_FILTER_TOP_FILES := rtl/sf_pkg.sv rtl/snoop_filter.sv
SNOOP_FILTER_RTL       := $(filter-out rtl/sf_bank.sv rtl/sf_bank_%.sv rtl/sf_prefix_table.sv rtl/sf_way_select.sv \
                          rtl/sf_walker.sv rtl/sf_binv_queue.sv rtl/sf_rsp_queue.sv rtl/sf_sram_%.sv,$(wildcard rtl/*.sv))

# BANK VIEWS
SNOOP_FILTER_BANK_LEF ?= $(BUILD)/sf_bank/views/sf_bank.lef
SNOOP_FILTER_BANK_LIB ?= $(BUILD)/sf_bank/views/sf_bank_SS.lib

# Registers of the bank pairs' ring nodes, held in the spine during global placement
SNOOP_FILTER_SPINE_REGISTERS ?= ^gen_pair\[[1-4]\]\.

# $(call snoop_filter_run,LOG,COMMAND): the command with its log kept, and the log's end shown on failure
snoop_filter_run = ( $(2) ) > $(1) 2>&1 || { tail -40 $(1); echo "failed: see $(1)"; exit 1; }

SNOOP_FILTER_PNR = FLOW_HOME=$(FLOW_HOME) THREADS=$(PNR_THREADS) RESULTS=$(SNOOP_FILTER) \
    REPORTS=$(SNOOP_FILTER)/reports NETLIST=$(SNOOP_FILTER)/synth.v SDC_FUNC=$(SNOOP_FILTER_FUNC) \
    BANK_LEF=$(SNOOP_FILTER_BANK_LEF) BANK_LIB=$(SNOOP_FILTER_BANK_LIB) \
    SPINE_REGISTERS='$(SNOOP_FILTER_SPINE_REGISTERS)'

# SYNTHESIS
$(SNOOP_FILTER)/synth.v: $(SNOOP_FILTER_RTL) $(SNOOP_FILTER_FUNC) tools/synth.tcl tools/tools.mk $(SNOOP_FILTER_BANK_LIB)
	@mkdir -p $(SNOOP_FILTER)/logs $(SNOOP_FILTER)/reports
	rm -rf $(SNOOP_FILTER)/synth_stages
	$(call snoop_filter_run,$(SNOOP_FILTER)/logs/synth.log,$(call synthesize,$(SNOOP_FILTER)/synth_run.json, \
	    TOP=snoop_filter "RTL_FILES=$(SNOOP_FILTER_TOP_FILES)" RTL_LIBDIRS=rtl SDC=$(SNOOP_FILTER_FUNC) NETLIST=$@ \
	    STAGES=$(SNOOP_FILTER)/synth_stages REPORTS=$(SNOOP_FILTER)/reports THREADS=$(PNR_THREADS) \
	    MACRO_LIBS=$(SNOOP_FILTER_BANK_LIB) BLACKBOXES=sf_bank))
	scripts/slvt_share $@ | tee $(SNOOP_FILTER)/reports/synth_slvt.txt

# FLOORPLAN
$(SNOOP_FILTER)/1_floorplan.odb: $(SNOOP_FILTER)/synth.v $(SNOOP_FILTER_BANK_LEF) $(SNOOP_FILTER_FUNC) \
    $(SNOOP_FILTER_SCRIPTS)/floorplan.tcl $(SNOOP_FILTER_COMMON)
	@mkdir -p $(SNOOP_FILTER)/logs $(SNOOP_FILTER)/reports
	$(call snoop_filter_run,$(SNOOP_FILTER)/logs/1_floorplan.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/floorplan.tcl)
	grep '^floorplan:' $(SNOOP_FILTER)/logs/1_floorplan.log

# SCAN FLOPS
$(SNOOP_FILTER)/2_scan.odb: $(SNOOP_FILTER)/1_floorplan.odb $(SNOOP_FILTER_SCRIPTS)/scan.tcl flow/scan.tcl $(SNOOP_FILTER_COMMON)
	$(call snoop_filter_run,$(SNOOP_FILTER)/logs/2_scan.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/scan.tcl)
	grep '^scan:' $(SNOOP_FILTER)/logs/2_scan.log

# POWER GRID
$(SNOOP_FILTER)/3_pdn.odb: $(SNOOP_FILTER)/2_scan.odb $(SNOOP_FILTER_SCRIPTS)/pdn.tcl
	$(call snoop_filter_run,$(SNOOP_FILTER)/logs/3_pdn.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/pdn.tcl)
	grep 'feed points' $(SNOOP_FILTER)/logs/3_pdn.log

# PLACEMENT
$(SNOOP_FILTER)/4_global.odb: $(SNOOP_FILTER)/3_pdn.odb $(SNOOP_FILTER_FUNC) $(SNOOP_FILTER_SCRIPTS)/place_global.tcl $(SNOOP_FILTER_COMMON)
	$(call snoop_filter_run,$(SNOOP_FILTER)/logs/4_global.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/place_global.tcl)
	grep '^spine region:' $(SNOOP_FILTER)/logs/4_global.log

$(SNOOP_FILTER)/5_stitched.odb: $(SNOOP_FILTER)/4_global.odb $(SNOOP_FILTER_SCRIPTS)/stitch.tcl flow/scan.tcl $(SNOOP_FILTER_COMMON)
	$(call snoop_filter_run,$(SNOOP_FILTER)/logs/5_stitch.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/stitch.tcl)
	grep '^stitch:' $(SNOOP_FILTER)/logs/5_stitch.log

$(SNOOP_FILTER)/6_placed.odb: $(SNOOP_FILTER)/5_stitched.odb $(SNOOP_FILTER_FUNC) $(SNOOP_FILTER_SCRIPTS)/place.tcl $(SNOOP_FILTER_COMMON)
	$(call snoop_filter_run,$(SNOOP_FILTER)/logs/6_place.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/place.tcl)
	scripts/slvt_share $(SNOOP_FILTER)/6_placed.def | tee $(SNOOP_FILTER)/reports/placed_slvt.txt

# PLACED TIMING AT THE SLOW CORNER
$(SNOOP_FILTER)/reports/place_summary_%.rpt: $(SNOOP_FILTER)/6_placed.odb constraints/snoop_filter.%.sdc \
    $(SNOOP_FILTER_SCRIPTS)/timing.tcl $(SNOOP_FILTER_COMMON)
	@mkdir -p $(SNOOP_FILTER)/reports
	$(call snoop_filter_run,$(SNOOP_FILTER)/logs/7_timing_$*.log,$(SNOOP_FILTER_PNR) SDC=constraints/snoop_filter.$*.sdc MODE=$* \
	    $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/timing.tcl)
	cat $@

# DROP ESTIMATE
# Each bank at 18.2 mW: its logic at default activity from its placed design (8.7 mW at SS) and its three SRAMs at
# full rate from the specification (9.5 mW). The bank's own power run replaces this.
SNOOP_FILTER_BANK_POWER_MW ?= 18.2
$(SNOOP_FILTER)/reports/ir.log: $(SNOOP_FILTER)/6_placed.odb $(SNOOP_FILTER_SCRIPTS)/ir.tcl $(SNOOP_FILTER_COMMON)
	@mkdir -p $(SNOOP_FILTER)/reports
	$(call snoop_filter_run,$@,$(SNOOP_FILTER_PNR) BANK_POWER_MW=$(SNOOP_FILTER_BANK_POWER_MW) \
	    $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/ir.tcl)
	grep -E '^(Net|Total power|Supply voltage|Worstcase IR drop|Percentage drop)' $@

# PICTURE
$(SNOOP_FILTER)/snoop_filter_placed.png: $(SNOOP_FILTER)/6_placed.odb $(SNOOP_FILTER_SCRIPTS)/image.tcl
	$(call snoop_filter_run,$(SNOOP_FILTER)/logs/image.log,FLOW_HOME=$(FLOW_HOME) DEF=$(SNOOP_FILTER)/6_placed.def \
	    BANK_LEF=$(SNOOP_FILTER_BANK_LEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	    $(SNOOP_FILTER_SCRIPTS)/image.tcl)

# EARLY SIGN-OFF ON THE SYNTHESIZED NETLIST
snoop_filter-early: $(SNOOP_FILTER)/synth.v
	signoff run signoff/snoop_filter.toml --early $(SNOOP_FILTER)/synth.v

# TARGETS
.PHONY: snoop_filter-synth snoop_filter-floorplan snoop_filter-scan snoop_filter-pdn snoop_filter-global \
    snoop_filter-place snoop_filter-timing snoop_filter-ir snoop_filter-picture snoop_filter-early
snoop_filter-synth: $(SNOOP_FILTER)/synth.v
snoop_filter-floorplan: $(SNOOP_FILTER)/1_floorplan.odb
snoop_filter-scan: $(SNOOP_FILTER)/2_scan.odb
snoop_filter-pdn: $(SNOOP_FILTER)/3_pdn.odb
snoop_filter-global: $(SNOOP_FILTER)/5_stitched.odb
snoop_filter-place: $(SNOOP_FILTER)/6_placed.odb
snoop_filter-timing: $(SNOOP_FILTER)/reports/place_summary_func.rpt $(SNOOP_FILTER)/reports/place_summary_shift.rpt
snoop_filter-ir: $(SNOOP_FILTER)/reports/ir.log
snoop_filter-picture: $(SNOOP_FILTER)/snoop_filter_placed.png

synth: snoop_filter-synth
place: snoop_filter-place
