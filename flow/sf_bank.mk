# BANK PARTITION
# The product's bank level (flow/common.mk): its folder, SRAMs and defines. The module is sf_bank in both.
SF_BANK          := $(BUILD)/$(SF_BANK_LEVEL)
SF_BANK_SCRIPTS  := flow/sf_bank
SF_BANK_FUNC     := constraints/sf_bank.func.sdc
SF_BANK_SHIFT    := constraints/sf_bank.shift.sdc
SF_BANK_PLATFORM := $(FLOW_HOME)/platforms/asap7
SF_BANK_COMMON   := $(SF_BANK_SCRIPTS)/libraries.tcl flow/libraries.tcl flow/checks.tcl

# Slow-corner Liberty of the three thresholds, macros last
SF_BANK_LIB_DIR := $(SF_BANK_PLATFORM)/lib/NLDM
SF_BANK_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(SF_BANK_LIB_DIR)/asap7sc7p5t_, \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(foreach sram,$(SF_BANK_SRAMS),$(SF_BANK_LIB_DIR)/$(sram).lib)
SF_BANK_MACRO_LEFS := $(foreach sram,$(SF_BANK_SRAMS),$(SF_BANK_PLATFORM)/lef/$(sram).lef)
SF_BANK_LEF := $(addprefix $(SF_BANK_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef) $(SF_BANK_MACRO_LEFS)

# The package and the top are named, and synthesis finds the other modules in rtl/ by file name. The
# files that the last run read are its dependencies, and every RTL file before the first run. The run
# rewrites its own stamp over the files it read, so the narrower list does not start it again.
SF_BANK_TOP_FILES := rtl/sf_pkg.sv rtl/sf_bank.sv
-include $(SF_BANK)/synth/sources.mk
SF_BANK_RTL ?= $(wildcard rtl/*.sv)

SF_BANK_PNR = FLOW_HOME=$(FLOW_HOME) OUT_DIR=$(SF_BANK) SDC_FUNC=$(SF_BANK_FUNC) SDC_SHIFT=$(SF_BANK_SHIFT) \
    LEVEL_NAME=$(SF_BANK_LEVEL) SRAM_MACROS="$(SF_BANK_SRAMS)" CLOCK_SLOW_CELLS=$(SF_BANK_CLOCK_SLOW) \
    CLOCK_ARRIVAL_SHIFT=$(SF_BANK_CLOCK_SHIFT)

# From the clock tree on, both modes are timed at the slow and the fast corner in one session.
SF_BANK_SCENES = CORNERS="SS FF"
SF_BANK_LATE   = $(SF_BANK_COMMON) flow/reports.tcl $(SF_BANK_FUNC) $(SF_BANK_SHIFT)

# SYNTHESIS
$(eval $(call content_stamp,$(SF_BANK),synth,$(wildcard $(SF_BANK_RTL)) $(SF_BANK_FUNC) $(BUILD)/grade tools/synth.tcl tools/tools.mk))
$(SF_BANK)/synth/sf_bank.v: $(SF_BANK)/stamps/synth.sha256
	@mkdir -p $(@D)
	rm -rf $(SF_BANK)/synth/stages
	$(call flow_run,$(SF_BANK)/synth/synth.log,$(call synthesize,$(SF_BANK)/synth/run.json, \
	    TOP=sf_bank "RTL_FILES=$(SF_BANK_TOP_FILES)" RTL_LIBDIRS=rtl SDC=$(SF_BANK_FUNC) NETLIST=$@ \
	    "MACRO_LIBS=$(foreach sram,$(SF_BANK_SRAMS),$(SF_BANK_LIB_DIR)/$(sram).lib)" \
	    $(if $(SF_BANK_DEFINES),"DEFINES=$(SF_BANK_DEFINES)") \
	    STAGES=$(SF_BANK)/synth/stages REPORTS=$(SF_BANK)/synth THREADS=4))
	echo "SF_BANK_RTL := $$($(call synthesis_sources,$(SF_BANK)/synth/run.json))" > $(SF_BANK)/synth/sources.mk
	sha256sum $$($(call synthesis_sources,$(SF_BANK)/synth/run.json)) $(SF_BANK_FUNC) $(BUILD)/grade tools/synth.tcl tools/tools.mk \
	    > $(SF_BANK)/stamps/synth.sha256
	touch $@
	set -o pipefail; scripts/slvt_share $@ | tee $(SF_BANK)/synth/slvt_share.txt

# FLOORPLAN
$(eval $(call content_stamp,$(SF_BANK),floorplan,$(SF_BANK)/synth/sf_bank.v $(SF_BANK_FUNC) $(SF_BANK_SCRIPTS)/floorplan.tcl $(SF_BANK_COMMON)))
$(SF_BANK)/floorplan.odb: $(SF_BANK)/stamps/floorplan.sha256
	$(call flow_run,$(SF_BANK)/floorplan.log,NETLIST=$(SF_BANK)/synth/sf_bank.v $(SF_BANK_PNR) $(PNR_CMD) $(SF_BANK_SCRIPTS)/floorplan.tcl)
	grep '^floorplan:' $(SF_BANK)/floorplan.log

# SCAN FLOPS
$(eval $(call content_stamp,$(SF_BANK),scan,$(SF_BANK)/floorplan.odb $(SF_BANK_FUNC) $(SF_BANK_SCRIPTS)/scan.tcl flow/scan.tcl $(SF_BANK_COMMON)))
$(SF_BANK)/scan.odb: $(SF_BANK)/stamps/scan.sha256
	$(call flow_run,$(SF_BANK)/scan.log,$(SF_BANK_PNR) $(PNR_CMD) $(SF_BANK_SCRIPTS)/scan.tcl)
	grep '^scan:' $(SF_BANK)/scan.log

# POWER GRID
$(eval $(call content_stamp,$(SF_BANK),pdn,$(SF_BANK)/scan.odb $(SF_BANK_SCRIPTS)/pdn.tcl $(SF_BANK_COMMON)))
$(SF_BANK)/pdn.odb: $(SF_BANK)/stamps/pdn.sha256
	$(call flow_run,$(SF_BANK)/pdn.log,$(SF_BANK_PNR) $(PNR_CMD) $(SF_BANK_SCRIPTS)/pdn.tcl)

# PLACEMENT
$(eval $(call content_stamp,$(SF_BANK),global,$(SF_BANK)/pdn.odb $(SF_BANK_FUNC) $(SF_BANK_SCRIPTS)/place_global.tcl $(SF_BANK_COMMON)))
$(SF_BANK)/global.odb: $(SF_BANK)/stamps/global.sha256
	$(call flow_run,$(SF_BANK)/global.log,$(SF_BANK_PNR) $(PNR_CMD) $(SF_BANK_SCRIPTS)/place_global.tcl)

$(eval $(call content_stamp,$(SF_BANK),stitch,$(SF_BANK)/global.odb $(SF_BANK_SCRIPTS)/stitch.tcl flow/scan.tcl $(SF_BANK_COMMON)))
$(SF_BANK)/stitched.odb: $(SF_BANK)/stamps/stitch.sha256
	$(call flow_run,$(SF_BANK)/stitch.log,$(SF_BANK_PNR) $(PNR_CMD) $(SF_BANK_SCRIPTS)/stitch.tcl)
	grep '^stitch:' $(SF_BANK)/stitch.log

# SPARE CELLS
# Clusters placed from the served logic, fixed from here on; spares.txt lists them for the spare check.
$(eval $(call content_stamp,$(SF_BANK),spares,$(SF_BANK)/stitched.odb $(SF_BANK_SCRIPTS)/spares.tcl flow/spares.tcl $(SF_BANK_COMMON)))
$(SF_BANK)/spares.odb: $(SF_BANK)/stamps/spares.sha256
	$(call flow_run,$(SF_BANK)/spares.log,$(SF_BANK_PNR) SPARE_LIST=$(SF_BANK)/spares.txt $(PNR_CMD) $(SF_BANK_SCRIPTS)/spares.tcl)
	grep '^spares:' $(SF_BANK)/spares.log

$(eval $(call content_stamp,$(SF_BANK),placed,$(SF_BANK)/spares.odb $(SF_BANK_FUNC) $(SF_BANK_SCRIPTS)/place_detail.tcl $(SF_BANK_COMMON)))
$(SF_BANK)/placed.odb: $(SF_BANK)/stamps/placed.sha256
	$(call flow_run,$(SF_BANK)/placed.log,$(SF_BANK_PNR) $(PNR_CMD) $(SF_BANK_SCRIPTS)/place_detail.tcl)

# CLOCK TREE
# The product's arrival shift is written to a file, rewritten only when it changes, so that the stage redoes on it.
$(SF_BANK)/clock_shift: FORCE
	@mkdir -p $(@D)
	@echo "$(SF_BANK_CLOCK_SHIFT)" > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(eval $(call content_stamp,$(SF_BANK),tree,$(SF_BANK)/placed.odb $(SF_BANK_SCRIPTS)/cts.tcl $(SF_BANK)/clock_shift $(SF_BANK_LATE)))
$(SF_BANK)/tree.odb: $(SF_BANK)/stamps/tree.sha256
	$(call flow_run,$(SF_BANK)/tree.log,$(SF_BANK_PNR) $(SF_BANK_SCENES) $(PNR_CMD) $(SF_BANK_SCRIPTS)/cts.tcl)
	grep '^cts:\|CTS-0901' $(SF_BANK)/tree.log

$(eval $(call content_stamp,$(SF_BANK),cts,$(SF_BANK)/tree.odb $(SF_BANK_SCRIPTS)/post_cts.tcl $(SF_BANK_LATE)))
$(SF_BANK)/cts.odb: $(SF_BANK)/stamps/cts.sha256
	$(call flow_run,$(SF_BANK)/cts.log,$(SF_BANK_PNR) $(SF_BANK_SCENES) $(PNR_CMD) $(SF_BANK_SCRIPTS)/post_cts.tcl)
	grep '^func_' $(SF_BANK)/cts.summary

# ROUTING
$(eval $(call content_stamp,$(SF_BANK),routed,$(SF_BANK)/cts.odb $(SF_BANK_SCRIPTS)/route.tcl flow/layout.tcl $(SF_BANK_LATE)))
$(SF_BANK)/routed.odb: $(SF_BANK)/stamps/routed.sha256
	$(call flow_run,$(SF_BANK)/route.log,$(SF_BANK_PNR) $(SF_BANK_SCENES) $(PNR_CMD) $(SF_BANK_SCRIPTS)/route.tcl)
	grep '^func_' $(SF_BANK)/routed.summary

# FINAL LAYOUT
# The database, DEF, netlist, each mode's constraints and the parasitics, then the GDS streamed from the DEF by
# KLayout with the kit's cell layouts and the SRAMs as black boxes. The sign-off's feed points on the M5 straps
# are written too, and copied into signoff/ when the grid has moved, so that runs without a layout can still
# read the configuration.
$(eval $(call content_stamp,$(SF_BANK),final,$(SF_BANK)/eco.odb $(SF_BANK_SCRIPTS)/final.tcl flow/layout.tcl flow/stream.py \
    $(SF_BANK_LATE)))
$(SF_BANK)/final/sf_bank.gds: $(SF_BANK)/stamps/final.sha256
	$(call flow_run,$(SF_BANK)/final.log,$(SF_BANK_PNR) $(SF_BANK_SCENES) $(PNR_CMD) $(SF_BANK_SCRIPTS)/final.tcl)
	$(call flow_run,$(SF_BANK)/final/stream.log,klayout -zz -rd platform=$(SF_BANK_PLATFORM) -rd def_file=$(SF_BANK)/final/sf_bank.def \
	    -rd lefs="$(SF_BANK_MACRO_LEFS)" -rd black_boxes="$(SF_BANK_SRAMS)" \
	    -rd gds_file=$@ -r flow/stream.py)
	grep '^stream:' $(SF_BANK)/final/stream.log
	cmp -s $(SF_BANK)/final/sf_bank.power.toml signoff/$(SF_BANK_LEVEL).power.toml || \
	    { cp $(SF_BANK)/final/sf_bank.power.toml signoff/$(SF_BANK_LEVEL).power.toml; \
	      echo "signoff/$(SF_BANK_LEVEL).power.toml updated"; }
	cat $(SF_BANK)/final/sf_bank.summary

# PLACED TIMING
$(SF_BANK)/timing_%.txt: $(SF_BANK)/placed.odb constraints/sf_bank.%.sdc $(SF_BANK_SCRIPTS)/report.tcl $(SF_BANK_COMMON)
	$(call flow_run,$(SF_BANK)/timing_$*.log,$(SF_BANK_PNR) SDC=constraints/sf_bank.$*.sdc MODE=$* REPORT=$@ \
	    $(PNR_CMD) $(SF_BANK_SCRIPTS)/report.tcl)
	cat $@

# PICTURE
$(SF_BANK)/sf_bank_placed.png: $(SF_BANK)/placed.odb flow/picture.tcl flow/libraries.tcl
	$(call flow_run,$(SF_BANK)/picture.log,QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(SF_BANK)/placed.def \
	    MACRO_LEFS="$(SF_BANK_MACRO_LEFS)" WIDTH=$(PICTURE_WIDTH) IMAGE=$@ \
	    openroad -exit -no_splash -no_init flow/picture.tcl)

# VIEWS FOR THE TOP
# From the routed bank. The abstract's supply pins are the M5 straps, which the top's M8 straps drop onto.
SF_BANK_VIEWS := $(SF_BANK)/views
$(eval $(call layout_views,sf_bank,$(SF_BANK),$(SF_BANK_FUNC),M5,$(SF_BANK_COMMON),$(SF_BANK_PNR)))

# EQUIVALENCE
# The placed netlist against the RTL, with scan_en held at 0 and the scan outputs left out of both. The
# checker runs in the real build folder, never through the build link.
$(SF_BANK)/equiv/passed: $(SF_BANK)/placed.odb $(SF_BANK)/synth/sf_bank.v $(SF_BANK_SCRIPTS)/equiv_netlist.tcl \
    $(EQUIV_JOB_DIR)/sf_bank.yaml $(wildcard $(SF_BANK_RTL))
	rm -rf $(SF_BANK)/equiv
	mkdir -p $(SF_BANK)/equiv/in
	$(call flow_run,$(SF_BANK)/equiv/netlist.log,$(SF_BANK_PNR) STAGE=placed NETLIST=$(SF_BANK)/equiv/in/netlist.v \
	    $(PNR_CMD) $(SF_BANK_SCRIPTS)/equiv_netlist.tcl)
	$(call flow_run,$(SF_BANK)/equiv/reference.log,$(call equivalence_reference,sf_bank,$(SF_BANK)/equiv/in/reference.v, \
	    $(SF_BANK_LIBERTY),rtl,$(SF_BANK_TOP_FILES),$(SF_BANK_DEFINES)))
	cp -r $(SF_BANK)/synth/stages $(SF_BANK)/equiv/in/stages
	$(call equivalence_job,$(EQUIV_JOB_DIR)/sf_bank.yaml,$(SF_BANK)/equiv/job.yaml,$(SF_BANK_LIBERTY))
	cd "$$(readlink -f $(SF_BANK)/equiv)" && $(call flow_run,run.log,$(EQUIV_CMD) job.yaml)
	grep -i 'verdict' $(SF_BANK)/equiv/run.log | tail -1
	touch $@

# CHECKS
sf_bank-slvt: $(SF_BANK)/synth/sf_bank.v $(SF_BANK)/placed.odb
	scripts/slvt_share $(SF_BANK)/synth/sf_bank.v
	scripts/slvt_share $(SF_BANK)/placed.def

sf_bank-check: $(SF_BANK)/placed.odb
	scripts/check_floorplan --level sf_bank --floorplan $(SF_BANK)/floorplan.def --placed $(SF_BANK)/placed.def \
	    --flow $(SF_BANK_SCRIPTS) --lef $(SF_BANK_LEF)

sf_bank-early: $(SF_BANK)/placed.odb
	signoff run signoff/$(SF_BANK_LEVEL).toml --early $(SF_BANK)/placed.def
	signoff run signoff/$(SF_BANK_LEVEL)_900.toml --early $(SF_BANK)/placed.def

# SIGN-OFF
# A whole run of the level's configuration on the final layout, at 800 MHz (sf_bank, sf_bank_w256) and at the
# 900 MHz grade (sf_bank_900, sf_bank_w256_900); the timing groups alone at the grade while closing.
sf_bank-signoff: $(SF_BANK)/final/sf_bank.gds sf_bank-views
	signoff run signoff/$(SF_BANK_LEVEL).toml --out $(BUILD)/signoff/$(SF_BANK_LEVEL) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

sf_bank_900-signoff: $(SF_BANK)/final/sf_bank.gds sf_bank-views
	signoff run signoff/$(SF_BANK_LEVEL)_900.toml --out $(BUILD)/signoff/$(SF_BANK_LEVEL)_900 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

sf_bank_900-signoff-timing: $(SF_BANK)/final/sf_bank.gds
	signoff run signoff/$(SF_BANK_LEVEL)_900.toml --only slack,electrical,clocks,sdc,constrained -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/$(SF_BANK_LEVEL)_900_timing

# TARGETS
.PHONY: sf_bank_900-signoff sf_bank_900-signoff-timing sf_bank-synth sf_bank-floorplan sf_bank-scan sf_bank-pdn sf_bank-global sf_bank-spares sf_bank-place sf_bank-timing \
    sf_bank-cts sf_bank-route sf_bank-final sf_bank-signoff \
    sf_bank-picture sf_bank-views sf_bank-equiv sf_bank-slvt sf_bank-check sf_bank-early ci-flow ci-flow-place ci-flow-checks sf_bank-hub-slews
sf_bank-synth: $(SF_BANK)/synth/sf_bank.v
sf_bank-floorplan: $(SF_BANK)/floorplan.odb
sf_bank-scan: $(SF_BANK)/scan.odb
sf_bank-pdn: $(SF_BANK)/pdn.odb
sf_bank-global: $(SF_BANK)/stitched.odb
sf_bank-spares: $(SF_BANK)/spares.odb
sf_bank-place: $(SF_BANK)/placed.odb
sf_bank-timing: $(SF_BANK)/timing_func.txt $(SF_BANK)/timing_shift.txt
sf_bank-cts: $(SF_BANK)/cts.odb
sf_bank-route: $(SF_BANK)/routed.odb
sf_bank-final: $(SF_BANK)/final/sf_bank.gds
sf_bank-picture: $(SF_BANK)/sf_bank_placed.png
sf_bank-views: $(foreach corner,$(VIEW_CORNERS),$(SF_BANK_VIEWS)/sf_bank_$(corner).lib) $(SF_BANK_VIEWS)/sf_bank.lef
sf_bank-equiv: $(SF_BANK)/equiv/passed

synth: sf_bank-synth
place: sf_bank-place

# HUB SLEWS
# Each clock hub's cell, load and slews on the final layout at SS and FF, in the final folder. It never starts a
# flow stage, and a missing final layout stops it.
sf_bank-hub-slews:
	$(foreach corner,SS FF,$(call flow_run,$(SF_BANK)/final/hub_slews_$(corner).log,FINAL=$(SF_BANK)/final CORNER=$(corner) \
	    FLOW_HOME=$(FLOW_HOME) $(PNR_CMD) $(SF_BANK_SCRIPTS)/hub_slews.tcl) && \
	    sed -n '/^hub /,/^hub_slews:/p' $(SF_BANK)/final/hub_slews_$(corner).log > $(SF_BANK)/final/hub_slews_$(corner).txt &&) true
	@cat $(foreach corner,SS FF,$(SF_BANK)/final/hub_slews_$(corner).txt)

# CONTINUOUS INTEGRATION
# The bank through placement, the equivalence proof of its placed netlist, the early sign-off of its placed
# DEF at both frequencies and the floorplan check, each timed. The whole must stay within 20 minutes.
# ci-flow-place takes the bank through placement and ci-flow-checks runs the checks on the placed bank, so that a
# later stage may start beside the checks.
SF_BANK_CI_PLACE  := synth floorplan scan pdn global place
SF_BANK_CI_CHECKS := timing slvt equiv early check
sf_bank_timed = ( start=$$(date +%s); $(MAKE) --no-print-directory sf_bank-$(1); status=$$?; \
    echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(SF_BANK)/ci_times.txt; exit $$status )

ci-flow:
	$(MAKE) --no-print-directory ci-flow-place
	$(MAKE) --no-print-directory ci-flow-checks

ci-flow-place:
	@mkdir -p $(SF_BANK)
	@: > $(SF_BANK)/ci_times.txt
	@$(foreach step,$(SF_BANK_CI_PLACE),$(call sf_bank_timed,$(step)) && ) true

ci-flow-checks:
	@$(foreach step,$(SF_BANK_CI_CHECKS),$(call sf_bank_timed,$(step)) && ) true
	@awk '{total += $$2} END {print "ci-flow total", total, "s"}' $(SF_BANK)/ci_times.txt
