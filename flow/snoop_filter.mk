# TOP LEVEL
SNOOP_FILTER          := $(BUILD)/snoop_filter
SNOOP_FILTER_SCRIPTS  := flow/snoop_filter
SNOOP_FILTER_FUNC     := constraints/snoop_filter.func.sdc
SNOOP_FILTER_SHIFT    := constraints/snoop_filter.shift.sdc
SNOOP_FILTER_PLATFORM := $(FLOW_HOME)/platforms/asap7
SNOOP_FILTER_COMMON   := $(SNOOP_FILTER_SCRIPTS)/libraries.tcl flow/libraries.tcl flow/checks.tcl
SNOOP_FILTER_NETLIST  := $(SNOOP_FILTER)/synth/snoop_filter.v

# BANK VIEWS
# The routed bank's abstract, its timing view at each corner and its layout. A top run that must not start the
# bank's own stages passes these to make with -o.
SNOOP_FILTER_BANK_VIEWS ?= $(BUILD)/sf_bank/views
SNOOP_FILTER_BANK_LEF   ?= $(SNOOP_FILTER_BANK_VIEWS)/sf_bank.lef
SNOOP_FILTER_BANK_LIBS  ?= $(foreach corner,SS FF,$(SNOOP_FILTER_BANK_VIEWS)/sf_bank_$(corner).lib)
SNOOP_FILTER_BANK_GDS   ?= $(BUILD)/sf_bank/final/sf_bank.gds

# The package and the top are named, and synthesis finds the other modules in rtl/ by file name. The files that
# the last run read are its dependencies, and every spine file before the first run. The bank is a black box,
# timed by its slow view.
SNOOP_FILTER_TOP_FILES := rtl/sf_pkg.sv rtl/snoop_filter.sv
-include $(SNOOP_FILTER)/synth/sources.mk
SNOOP_FILTER_RTL ?= $(filter-out rtl/sf_bank.sv rtl/sf_bank_%.sv rtl/sf_prefix_table.sv rtl/sf_way_select.sv \
    rtl/sf_walker.sv rtl/sf_binv_queue.sv rtl/sf_rsp_queue.sv rtl/sf_sram_%.sv,$(wildcard rtl/*.sv))

# Registers of the bank pairs' ring nodes, held in the spine during global placement
SNOOP_FILTER_SPINE_REGISTERS ?= ^gen_pair\[[1-4]\]\.

SNOOP_FILTER_PNR = FLOW_HOME=$(FLOW_HOME) THREADS=$(PNR_THREADS) RESULTS=$(SNOOP_FILTER) \
    REPORTS=$(SNOOP_FILTER)/reports NETLIST=$(SNOOP_FILTER_NETLIST) SDC_FUNC=$(SNOOP_FILTER_FUNC) \
    SDC_SHIFT=$(SNOOP_FILTER_SHIFT) BANK_LEF=$(SNOOP_FILTER_BANK_LEF) BANK_VIEWS=$(SNOOP_FILTER_BANK_VIEWS) \
    SPINE_REGISTERS='$(SNOOP_FILTER_SPINE_REGISTERS)'

# From the clock tree on, both modes are timed at the slow and the fast corner in one session.
SNOOP_FILTER_SCENES = CORNERS="SS FF"
SNOOP_FILTER_LATE   = $(SNOOP_FILTER_COMMON) flow/reports.tcl $(SNOOP_FILTER_FUNC) $(SNOOP_FILTER_SHIFT) \
    $(SNOOP_FILTER_BANK_LIBS)

# SYNTHESIS
$(eval $(call content_stamp,$(SNOOP_FILTER),synth,$(wildcard $(SNOOP_FILTER_RTL)) $(SNOOP_FILTER_FUNC) tools/synth.tcl tools/tools.mk \
    $(SNOOP_FILTER_BANK_VIEWS)/sf_bank_SS.lib))
$(SNOOP_FILTER_NETLIST): $(SNOOP_FILTER)/stamps/synth.sha256
	@mkdir -p $(@D)
	rm -rf $(SNOOP_FILTER)/synth/stages
	$(call flow_run,$(SNOOP_FILTER)/synth/synth.log,$(call synthesize,$(SNOOP_FILTER)/synth/run.json, \
	    TOP=snoop_filter "RTL_FILES=$(SNOOP_FILTER_TOP_FILES)" RTL_LIBDIRS=rtl SDC=$(SNOOP_FILTER_FUNC) NETLIST=$@ \
	    STAGES=$(SNOOP_FILTER)/synth/stages REPORTS=$(SNOOP_FILTER)/synth THREADS=$(PNR_THREADS) \
	    MACRO_LIBS=$(SNOOP_FILTER_BANK_VIEWS)/sf_bank_SS.lib BLACKBOXES=sf_bank))
	echo "SNOOP_FILTER_RTL := $$($(call synthesis_sources,$(SNOOP_FILTER)/synth/run.json))" > $(SNOOP_FILTER)/synth/sources.mk
	sha256sum $$($(call synthesis_sources,$(SNOOP_FILTER)/synth/run.json)) $(SNOOP_FILTER_FUNC) tools/synth.tcl \
	    tools/tools.mk $(SNOOP_FILTER_BANK_VIEWS)/sf_bank_SS.lib > $(SNOOP_FILTER)/stamps/synth.sha256
	touch $@
	scripts/slvt_share $@ | tee $(SNOOP_FILTER)/synth/slvt_share.txt

# FLOORPLAN
$(eval $(call content_stamp,$(SNOOP_FILTER),floorplan,$(SNOOP_FILTER_NETLIST) $(SNOOP_FILTER_BANK_LEF) $(SNOOP_FILTER_FUNC) \
    $(SNOOP_FILTER_SCRIPTS)/floorplan.tcl $(SNOOP_FILTER_COMMON)))
$(SNOOP_FILTER)/floorplan.odb: $(SNOOP_FILTER)/stamps/floorplan.sha256
	@mkdir -p $(SNOOP_FILTER)/logs $(SNOOP_FILTER)/reports
	$(call flow_run,$(SNOOP_FILTER)/logs/floorplan.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/floorplan.tcl)
	grep '^floorplan:' $(SNOOP_FILTER)/logs/floorplan.log

# SCAN FLOPS
$(eval $(call content_stamp,$(SNOOP_FILTER),scan,$(SNOOP_FILTER)/floorplan.odb $(SNOOP_FILTER_SCRIPTS)/scan.tcl flow/scan.tcl \
    $(SNOOP_FILTER_COMMON)))
$(SNOOP_FILTER)/scan.odb: $(SNOOP_FILTER)/stamps/scan.sha256
	$(call flow_run,$(SNOOP_FILTER)/logs/scan.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/scan.tcl)
	grep '^scan:' $(SNOOP_FILTER)/logs/scan.log

# POWER GRID
$(eval $(call content_stamp,$(SNOOP_FILTER),pdn,$(SNOOP_FILTER)/scan.odb $(SNOOP_FILTER_SCRIPTS)/pdn.tcl flow/checks.tcl))
$(SNOOP_FILTER)/pdn.odb: $(SNOOP_FILTER)/stamps/pdn.sha256
	$(call flow_run,$(SNOOP_FILTER)/logs/pdn.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/pdn.tcl)
	grep 'feed points' $(SNOOP_FILTER)/logs/pdn.log

# PLACEMENT
$(eval $(call content_stamp,$(SNOOP_FILTER),global,$(SNOOP_FILTER)/pdn.odb $(SNOOP_FILTER_FUNC) $(SNOOP_FILTER_SCRIPTS)/place_global.tcl \
    $(SNOOP_FILTER_COMMON)))
$(SNOOP_FILTER)/global.odb: $(SNOOP_FILTER)/stamps/global.sha256
	$(call flow_run,$(SNOOP_FILTER)/logs/global.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/place_global.tcl)
	grep '^spine region:' $(SNOOP_FILTER)/logs/global.log

$(eval $(call content_stamp,$(SNOOP_FILTER),stitched,$(SNOOP_FILTER)/global.odb $(SNOOP_FILTER_SCRIPTS)/stitch.tcl flow/scan.tcl \
    $(SNOOP_FILTER_COMMON)))
$(SNOOP_FILTER)/stitched.odb: $(SNOOP_FILTER)/stamps/stitched.sha256
	$(call flow_run,$(SNOOP_FILTER)/logs/stitch.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/stitch.tcl)
	grep '^stitch:' $(SNOOP_FILTER)/logs/stitch.log

$(eval $(call content_stamp,$(SNOOP_FILTER),placed,$(SNOOP_FILTER)/stitched.odb $(SNOOP_FILTER_FUNC) $(SNOOP_FILTER_SCRIPTS)/place.tcl \
    $(SNOOP_FILTER_SCRIPTS)/bus.tcl $(SNOOP_FILTER_COMMON)))
$(SNOOP_FILTER)/placed.odb: $(SNOOP_FILTER)/stamps/placed.sha256
	$(call flow_run,$(SNOOP_FILTER)/logs/place.log,$(SNOOP_FILTER_PNR) $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/place.tcl)
	scripts/slvt_share $(SNOOP_FILTER)/placed.def | tee $(SNOOP_FILTER)/reports/placed_slvt.txt

# CLOCK TREE
$(eval $(call content_stamp,$(SNOOP_FILTER),cts,$(SNOOP_FILTER)/placed.odb $(SNOOP_FILTER_SCRIPTS)/cts.tcl $(SNOOP_FILTER_LATE)))
$(SNOOP_FILTER)/cts.odb: $(SNOOP_FILTER)/stamps/cts.sha256
	$(call flow_run,$(SNOOP_FILTER)/logs/cts.log,$(SNOOP_FILTER_PNR) $(SNOOP_FILTER_SCENES) $(PNR_CMD) \
	    $(SNOOP_FILTER_SCRIPTS)/cts.tcl)
	grep '^cts:' $(SNOOP_FILTER)/logs/cts.log
	grep '^func_' $(SNOOP_FILTER)/reports/cts.summary

# ROUTING
$(eval $(call content_stamp,$(SNOOP_FILTER),routed,$(SNOOP_FILTER)/cts.odb $(SNOOP_FILTER_SCRIPTS)/route.tcl flow/layout.tcl \
    $(SNOOP_FILTER_SCRIPTS)/bus.tcl $(SNOOP_FILTER_LATE)))
$(SNOOP_FILTER)/routed.odb: $(SNOOP_FILTER)/stamps/routed.sha256
	$(call flow_run,$(SNOOP_FILTER)/logs/route.log,$(SNOOP_FILTER_PNR) $(SNOOP_FILTER_SCENES) $(PNR_CMD) \
	    $(SNOOP_FILTER_SCRIPTS)/route.tcl)
	grep '^route:' $(SNOOP_FILTER)/logs/route.log
	grep '^func_' $(SNOOP_FILTER)/reports/routed.summary

# FINAL LAYOUT
# The database, DEF, netlist, each mode's constraints and the parasitics, then the GDS streamed from the DEF by
# KLayout with the kit's cell layouts and the bank's own GDS.
$(eval $(call content_stamp,$(SNOOP_FILTER),final,$(SNOOP_FILTER)/routed.odb $(SNOOP_FILTER_SCRIPTS)/final.tcl flow/layout.tcl \
    flow/stream.py $(SNOOP_FILTER_BANK_LEF) $(SNOOP_FILTER_BANK_GDS) $(SNOOP_FILTER_LATE)))
$(SNOOP_FILTER)/final/snoop_filter.gds: $(SNOOP_FILTER)/stamps/final.sha256
	$(call flow_run,$(SNOOP_FILTER)/logs/final.log,$(SNOOP_FILTER_PNR) $(SNOOP_FILTER_SCENES) $(PNR_CMD) \
	    $(SNOOP_FILTER_SCRIPTS)/final.tcl)
	$(call flow_run,$(SNOOP_FILTER)/logs/stream.log,klayout -zz -rd platform=$(SNOOP_FILTER_PLATFORM) \
	    -rd def_file=$(SNOOP_FILTER)/final/snoop_filter.def -rd lefs=$(SNOOP_FILTER_BANK_LEF) \
	    -rd macro_gds=sf_bank=$(SNOOP_FILTER_BANK_GDS) -rd gds_file=$@ -r flow/stream.py)
	grep '^stream:' $(SNOOP_FILTER)/logs/stream.log
	grep '^func_' $(SNOOP_FILTER)/final/snoop_filter.summary

# PLACED TIMING AT THE SLOW CORNER
$(SNOOP_FILTER)/reports/place_summary_%.rpt: $(SNOOP_FILTER)/placed.odb constraints/snoop_filter.%.sdc \
    $(SNOOP_FILTER_SCRIPTS)/timing.tcl $(SNOOP_FILTER_COMMON)
	@mkdir -p $(SNOOP_FILTER)/reports
	$(call flow_run,$(SNOOP_FILTER)/logs/timing_$*.log,$(SNOOP_FILTER_PNR) SDC=constraints/snoop_filter.$*.sdc MODE=$* \
	    $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/timing.tcl)
	cat $@

# DROP ESTIMATE
# Each bank at 18.2 mW: its logic at default activity from its placed design (8.7 mW at SS) and its three SRAMs at
# full rate from the specification (9.5 mW). The bank's own power run replaces this.
SNOOP_FILTER_BANK_POWER_MW ?= 18.2
$(SNOOP_FILTER)/reports/ir.log: $(SNOOP_FILTER)/placed.odb $(SNOOP_FILTER_SCRIPTS)/ir.tcl $(SNOOP_FILTER_COMMON)
	@mkdir -p $(SNOOP_FILTER)/reports
	$(call flow_run,$@,$(SNOOP_FILTER_PNR) BANK_POWER_MW=$(SNOOP_FILTER_BANK_POWER_MW) \
	    $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/ir.tcl)
	grep -E '^(Net|Total power|Supply voltage|Worstcase IR drop|Percentage drop)' $@

# PICTURES
# Any stage with a DEF, PICTURE_WIDTH pixels wide
$(SNOOP_FILTER)/snoop_filter_%.png: $(SNOOP_FILTER)/%.odb flow/picture.tcl flow/libraries.tcl
	$(call flow_run,$(SNOOP_FILTER)/logs/picture_$*.log,QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	    DEF=$(SNOOP_FILTER)/$*.def MACRO_LEFS=$(SNOOP_FILTER_BANK_LEF) WIDTH=$(PICTURE_WIDTH) IMAGE=$@ \
	    openroad -exit -no_splash -no_init flow/picture.tcl)

# HAND-OFF VIEWS
# As the bank's, with each corner's view of the bank. The abstract's supply pins are the M9 feed points.
SNOOP_FILTER_VIEWS := $(SNOOP_FILTER)/views
$(eval $(call layout_views,snoop_filter,$(SNOOP_FILTER),$(SNOOP_FILTER_FUNC),M9,$(SNOOP_FILTER_COMMON) \
    $(foreach corner,$(VIEW_CORNERS),$(SNOOP_FILTER_BANK_VIEWS)/sf_bank_$(corner).lib),$(SNOOP_FILTER_PNR)))

# EQUIVALENCE
# The placed netlist against the RTL, with scan_en held at 0 and the scan outputs left out of both. The banks are
# boxes compared at their pins, read from their slow view, and the bank's own proof covers their inside. The
# checker runs in the real build folder, never through the build link, so the job names the bank's view by its
# full path.
SNOOP_FILTER_LIB_DIR := $(SNOOP_FILTER_PLATFORM)/lib/NLDM
SNOOP_FILTER_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(SNOOP_FILTER_LIB_DIR)/asap7sc7p5t_, \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) $(SNOOP_FILTER_BANK_VIEWS)/sf_bank_SS.lib

$(SNOOP_FILTER)/equiv/passed: $(SNOOP_FILTER)/placed.odb $(SNOOP_FILTER_NETLIST) $(SNOOP_FILTER_SCRIPTS)/equiv_netlist.tcl \
    $(EQUIV_JOB_DIR)/snoop_filter.yaml $(wildcard $(SNOOP_FILTER_RTL))
	rm -rf $(SNOOP_FILTER)/equiv
	mkdir -p $(SNOOP_FILTER)/equiv/in
	$(call flow_run,$(SNOOP_FILTER)/equiv/netlist.log,$(SNOOP_FILTER_PNR) STAGE=placed \
	    EQUIV_NETLIST=$(SNOOP_FILTER)/equiv/in/netlist.v $(PNR_CMD) $(SNOOP_FILTER_SCRIPTS)/equiv_netlist.tcl)
	$(call flow_run,$(SNOOP_FILTER)/equiv/reference.log,$(call equivalence_reference,snoop_filter, \
	    $(SNOOP_FILTER)/equiv/in/reference.v,$(SNOOP_FILTER_LIBERTY),rtl,$(SNOOP_FILTER_TOP_FILES)))
	cp -r $(SNOOP_FILTER)/synth/stages $(SNOOP_FILTER)/equiv/in/stages
	$(call equivalence_job,$(EQUIV_JOB_DIR)/snoop_filter.yaml,$(SNOOP_FILTER)/equiv/job.yaml, \
	    $(abspath $(SNOOP_FILTER_LIBERTY)))
	cd "$$(readlink -f $(SNOOP_FILTER)/equiv)" && $(call flow_run,run.log,$(EQUIV_CMD) job.yaml)
	grep -i 'verdict' $(SNOOP_FILTER)/equiv/run.log | tail -1
	touch $@

# EARLY SIGN-OFF ON THE SYNTHESIZED NETLIST
snoop_filter-early: $(SNOOP_FILTER_NETLIST)
	signoff run signoff/snoop_filter.toml --early $(SNOOP_FILTER_NETLIST)

# SIGN-OFF OF THE FINAL LAYOUT
# Slack, limits, the tree, the constraints and their coverage alone, or a whole run, which needs a passing whole
# run of the bank's on the same layout.
snoop_filter-signoff-timing: $(SNOOP_FILTER)/final/snoop_filter.gds
	signoff run signoff/snoop_filter.toml --only slack,electrical,clocks,sdc,constrained -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/snoop_filter_timing

snoop_filter-signoff: $(SNOOP_FILTER)/final/snoop_filter.gds
	signoff run signoff/snoop_filter.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/snoop_filter

# TARGETS
.PHONY: snoop_filter-synth snoop_filter-floorplan snoop_filter-scan snoop_filter-pdn snoop_filter-global \
    snoop_filter-place snoop_filter-timing snoop_filter-cts snoop_filter-route snoop_filter-final snoop_filter-ir \
    snoop_filter-picture snoop_filter-views snoop_filter-equiv snoop_filter-early snoop_filter-signoff-timing \
    snoop_filter-signoff
snoop_filter-synth: $(SNOOP_FILTER_NETLIST)
snoop_filter-floorplan: $(SNOOP_FILTER)/floorplan.odb
snoop_filter-scan: $(SNOOP_FILTER)/scan.odb
snoop_filter-pdn: $(SNOOP_FILTER)/pdn.odb
snoop_filter-global: $(SNOOP_FILTER)/stitched.odb
snoop_filter-place: $(SNOOP_FILTER)/placed.odb
snoop_filter-timing: $(SNOOP_FILTER)/reports/place_summary_func.rpt $(SNOOP_FILTER)/reports/place_summary_shift.rpt
snoop_filter-cts: $(SNOOP_FILTER)/cts.odb
snoop_filter-route: $(SNOOP_FILTER)/routed.odb
snoop_filter-final: $(SNOOP_FILTER)/final/snoop_filter.gds
snoop_filter-ir: $(SNOOP_FILTER)/reports/ir.log
snoop_filter-picture: $(SNOOP_FILTER)/snoop_filter_placed.png
snoop_filter-views: $(foreach corner,$(VIEW_CORNERS),$(SNOOP_FILTER_VIEWS)/snoop_filter_$(corner).lib) \
    $(SNOOP_FILTER_VIEWS)/snoop_filter.lef
snoop_filter-equiv: $(SNOOP_FILTER)/equiv/passed

synth: snoop_filter-synth
place: snoop_filter-place
