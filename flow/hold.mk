# RELEASE 1.3: INGRESS HOLD, A METAL-ONLY CHANGE OF RELEASE 1.2
# The RTL and tests of release 1.2 stay as they are. The change's patches in eco/ are applied to a copy of them
# in $(HOLD)/src, whose design file names the copy's sources.
HOLD        := $(BUILD)/hold
HOLD_SRC    := $(HOLD)/src
HOLD_PATCH  := eco/rtl.patch eco/tests.patch
HOLD_BASE   := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.sv tests/cases/*.txt)) designs/snoop_filter.json

$(eval $(call content_stamp,$(HOLD),src,$(HOLD_BASE) $(HOLD_PATCH)))
$(HOLD_SRC)/designs/snoop_filter.json: $(HOLD)/stamps/src.sha256
	rm -rf $(HOLD_SRC)
	@mkdir -p $(HOLD_SRC)
	cp -r --parents $(HOLD_BASE) $(HOLD_SRC)
	for patch in $(HOLD_PATCH); do patch -d $(HOLD_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's#"((rtl|tb|model|tests)/[^"]*)"#"$(HOLD_SRC)/\1"#' $@
	grep -q '"$(HOLD_SRC)/rtl/snoop_filter.sv"' $@

.PHONY: hold-src
hold-src: $(HOLD_SRC)/designs/snoop_filter.json

# SYNTHESIS OF THE CHANGED RTL
# As the top's own, on the patched copy and the same bank view. This netlist is the changed design's reference
# for equivalence, and the ECO stage copies its new logic onto the spares.
HOLD_NETLIST := $(HOLD)/synth/snoop_filter.v

$(eval $(call content_stamp,$(HOLD),synth,$(HOLD_SRC)/designs/snoop_filter.json $(SNOOP_FILTER_FUNC) tools/synth.tcl \
    tools/tools.mk $(SNOOP_FILTER_BANK_VIEWS)/sf_bank_SS.lib))
$(HOLD_NETLIST): $(HOLD)/stamps/synth.sha256
	@mkdir -p $(@D)
	rm -rf $(HOLD)/synth/stages
	$(call flow_run,$(HOLD)/synth/synth.log,$(call synthesize,$(HOLD)/synth/run.json, \
	    TOP=snoop_filter "RTL_FILES=$(HOLD_SRC)/rtl/sf_pkg.sv $(HOLD_SRC)/rtl/snoop_filter.sv" RTL_LIBDIRS=$(HOLD_SRC)/rtl \
	    SDC=$(SNOOP_FILTER_FUNC) NETLIST=$@ STAGES=$(HOLD)/synth/stages REPORTS=$(HOLD)/synth THREADS=$(PNR_THREADS) \
	    MACRO_LIBS=$(SNOOP_FILTER_BANK_VIEWS)/sf_bank_SS.lib BLACKBOXES=sf_bank KEEP_MODULES=sf_revision_bit))
	touch $@

.PHONY: hold-synth
hold-synth: $(HOLD_NETLIST)

# ECO STAGE
# On the top's final database of release 1.2: the new logic on spares found by query, then the changed nets'
# wiring. A net that keeps pins keeps its wires, less the branches that served only its lost pins, and the router
# adds the wires to its new pins on ECO_LAYERS. Every other net is held as fixed metal. eco.odb is the stage's
# checkpoint, changed.def its layout and wiring.txt what changed from release 1.2. The stage starts only on the
# layouts that release 1.2 signed off, whose hashes eco/release-1.2.sha256 holds (Release 1.2 run record).
HOLD_ECO    := $(HOLD)/eco
HOLD_START  := $(SNOOP_FILTER)/final/snoop_filter
ECO_LAYERS  ?= M2-M4
HOLD_LEFS   := $(addprefix $(SNOOP_FILTER_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(SNOOP_FILTER_BANK_LEF)
HOLD_PNR     = FLOW_HOME=$(FLOW_HOME) THREADS=$(PNR_THREADS) RESULTS=$(HOLD) REPORTS=$(HOLD)/reports \
    BANK_LEF=$(SNOOP_FILTER_BANK_LEF) BANK_VIEWS=$(SNOOP_FILTER_BANK_VIEWS) SDC_FUNC=$(SNOOP_FILTER_FUNC) \
    SDC_SHIFT=$(SNOOP_FILTER_SHIFT)

$(eval $(call content_stamp,$(HOLD),eco,$(HOLD_START).odb $(HOLD_START).def $(SNOOP_FILTER)/spares.txt \
    flow/hold/change.tcl flow/hold/wiring.py flow/hold/route.tcl flow/hold/load.tcl $(HOLD_LEFS) \
    $(SNOOP_FILTER_PLATFORM)/setRC.tcl $(SNOOP_FILTER_COMMON) $(SNOOP_FILTER_BANK_LIBS) eco/release-1.2.sha256))
$(HOLD)/eco.odb: $(HOLD)/stamps/eco.sha256
	@mkdir -p $(HOLD_ECO)
	sha256sum --quiet -c eco/release-1.2.sha256 || { echo "hold: the base is not the layout of release 1.2"; exit 1; }
	$(call flow_run,$(HOLD_ECO)/change.log,$(HOLD_PNR) START=$(HOLD_START).odb SPARE_LIST=$(SNOOP_FILTER)/spares.txt \
	    CHANGED_NETS=$(HOLD_ECO)/changed_nets.txt USED_SPARES=$(HOLD_ECO)/used_spares.txt PATCHED=$(HOLD_ECO)/patched \
	    $(PNR_CMD) flow/hold/change.tcl)
	grep '^change:' $(HOLD_ECO)/change.log
	python3 flow/hold/wiring.py prepare --start $(HOLD_START).def --patched $(HOLD_ECO)/patched.def \
	    --changed $(HOLD_ECO)/changed_nets.txt --lef $(HOLD_LEFS) --output $(HOLD_ECO)/held.def \
	    --plan $(HOLD_ECO)/plan.json > $(HOLD_ECO)/prepare.txt
	head -3 $(HOLD_ECO)/prepare.txt
	$(call flow_run,$(HOLD_ECO)/route.log,$(HOLD_PNR) HELD_DEF=$(HOLD_ECO)/held.def ROUTED_DEF=$(HOLD_ECO)/routed.def \
	    ECO_LAYERS=$(ECO_LAYERS) $(PNR_CMD) flow/hold/route.tcl)
	python3 flow/hold/wiring.py splice --patched $(HOLD_ECO)/patched.def --routed $(HOLD_ECO)/routed.def \
	    --plan $(HOLD_ECO)/plan.json --output $(HOLD_ECO)/changed.def
	python3 flow/hold/wiring.py compare $(HOLD_START).def $(HOLD_ECO)/changed.def > $(HOLD_ECO)/wiring.txt
	tail -1 $(HOLD_ECO)/wiring.txt
	$(call flow_run,$(HOLD_ECO)/load.log,$(HOLD_PNR) CHANGED_DEF=$(HOLD_ECO)/changed.def $(PNR_CMD) flow/hold/load.tcl)
	grep '^load:' $(HOLD_ECO)/load.log

# FINAL LAYOUT OF THE CHANGE
# As the top's own final stage, from the ECO stage's database, then the GDS with the bank's own
$(eval $(call content_stamp,$(HOLD),final,$(HOLD)/eco.odb flow/hold/final.tcl flow/layout.tcl flow/stream.py \
    tools/routed_repair.tcl tools/rule_check.tcl \
    $(SNOOP_FILTER_BANK_LEF) $(SNOOP_FILTER_BANK_GDS) $(SNOOP_FILTER_LATE)))
$(HOLD)/final/snoop_filter.gds: $(HOLD)/stamps/final.sha256
	@mkdir -p $(HOLD)/final $(HOLD)/reports
	$(call flow_run,$(HOLD)/final.log,$(HOLD_PNR) $(SNOOP_FILTER_SCENES) $(PNR_CMD) flow/hold/final.tcl)
	grep '^final:' $(HOLD)/final.log
	$(call flow_run,$(HOLD)/stream.log,klayout -zz -rd platform=$(SNOOP_FILTER_PLATFORM) \
	    -rd def_file=$(HOLD)/final/snoop_filter.def -rd lefs=$(SNOOP_FILTER_BANK_LEF) \
	    -rd macro_gds=sf_bank=$(SNOOP_FILTER_BANK_GDS) -rd gds_file=$@ -r flow/stream.py)
	grep '^stream:' $(HOLD)/stream.log
	grep '^func_' $(HOLD)/final/snoop_filter.summary

# HAND-OFF VIEWS OF THE CHANGE
# As release 1.2's, with the used spares and the chains as the final netlist has them, since chain 4 changed
$(eval $(call layout_views,snoop_filter,$(HOLD),$(SNOOP_FILTER_FUNC),M9,$(SNOOP_FILTER_COMMON) \
    $(foreach corner,$(VIEW_CORNERS),$(SNOOP_FILTER_BANK_VIEWS)/sf_bank_$(corner).lib),$(SNOOP_FILTER_PNR)))

HOLD_HANDOFF := $(BUILD)/handoff/snoop_filter_1.3

hold-views: $(HOLD)/final/snoop_filter.gds $(HOLD)/views/snoop_filter.lef
	test -n "$(BUILD)"
	rm -rf $(HOLD_HANDOFF)
	@mkdir -p $(HOLD_HANDOFF)
	cp $(addprefix $(HOLD)/final/snoop_filter,.gds .v .func.sdc .shift.sdc) $(HOLD)/views/snoop_filter.lef \
	    $(foreach corner,$(VIEW_CORNERS),$(HOLD)/views/snoop_filter_$(corner).lib) $(HOLD_HANDOFF)
	cp $(SNOOP_FILTER)/spares.txt $(HOLD_HANDOFF)/snoop_filter.spares
	cp $(HOLD_ECO)/used_spares.txt $(HOLD_HANDOFF)/snoop_filter.used_spares
	scripts/scan_chains snoop_filter $(HOLD)/final/snoop_filter.v $(SF_BANK)/final/sf_bank.v > $(HOLD_HANDOFF)/snoop_filter.chains
	$(foreach corner,SS FF,cp $(HOLD)/final/snoop_filter.spef $(HOLD_HANDOFF)/snoop_filter_$(corner).spef &&) true
	@ls -l $(HOLD_HANDOFF)

# SIGN-OFF OF THE CHANGE
hold-signoff: $(HOLD)/final/snoop_filter.gds $(HOLD_NETLIST) $(HOLD_SRC)/designs/snoop_filter.json
	signoff run signoff/snoop_filter_hold.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/snoop_filter_hold

.PHONY: hold-eco hold-final hold-signoff hold-views
hold-eco: $(HOLD)/eco.odb
hold-final: $(HOLD)/final/snoop_filter.gds

# The change alone (HOLD_GOALS), on release 1.2 as it stands in the build folder, which is never rebuilt here: for
# the sign-off's faults, whose copy of the build holds only the files that they name
HOLD_FROZEN := $(HOLD_START).odb $(HOLD_START).def $(SNOOP_FILTER)/spares.txt $(SNOOP_FILTER_BANK_LEF) \
    $(SNOOP_FILTER_BANK_GDS) $(SNOOP_FILTER_BANK_LIBS)

HOLD_GOALS ?= hold-final

hold-rebuild:
	$(MAKE) --no-print-directory $(HOLD_GOALS) $(addprefix -o ,$(HOLD_FROZEN))

.PHONY: hold-rebuild

# PROJECT CHECKS OF THE CHANGE
# The checks of release 1.2, run on the changed top. The checks across both levels read their levels from one
# folder, so the changed top gets a folder of its own in which sf_bank and the sign-off runs are links to the
# build's and snoop_filter/final is the change's. The bank's sign-off run is named by the path it read.
HOLD_LEVELS := $(HOLD)/levels
HOLD_CHECKS := $(HOLD)/checks
HOLD_RTL    := $(HOLD_SRC)/rtl/sf_pkg.sv $(filter-out $(HOLD_SRC)/rtl/sf_pkg.sv,$(sort $(wildcard $(HOLD_SRC)/rtl/*.sv)))

hold-levels: $(HOLD)/final/snoop_filter.gds
	@mkdir -p $(HOLD_LEVELS)/snoop_filter
	ln -sfn ../../sf_bank $(HOLD_LEVELS)/sf_bank
	ln -sfn ../../signoff $(HOLD_LEVELS)/signoff
	ln -sfn ../../final $(HOLD_LEVELS)/snoop_filter/final
	test -f $(HOLD_LEVELS)/snoop_filter/final/snoop_filter.spef && test -f $(HOLD_LEVELS)/sf_bank/final/sf_bank.spef

hold-flat: hold-levels
	$(MAKE) --no-print-directory -k flat-timing bank-budgets clock-skew ir-combined BUILD=$(HOLD_LEVELS) \
	    SF_BANK=$(SF_BANK) FLAT_BANK_SIGNOFF=$(BUILD)/signoff/sf_bank/report.json

# The layouts are made before this, and -o keeps the inner make from looking behind them
hold-scan: $(HOLD)/final/snoop_filter.gds
	$(MAKE) --no-print-directory check-scan-top CHECKS=$(HOLD_CHECKS) CHECKS_TOP_FINAL=$(HOLD)/final/snoop_filter.gds \
	    $(addprefix -o ,$(HOLD)/final/snoop_filter.gds $(HOLD_FROZEN))

hold-spares: $(HOLD)/final/snoop_filter.gds
	scripts/check_spares --planned $(SNOOP_FILTER)/spares.txt --def $(HOLD)/final/snoop_filter.def \
	    --netlist $(HOLD)/final/snoop_filter.v --used $(HOLD_ECO)/used_spares.txt --revision 0x01

hold-slvt: $(HOLD)/final/snoop_filter.gds
	scripts/slvt_share $(HOLD)/final/snoop_filter.def

hold-reset-x: $(HOLD_SRC)/designs/snoop_filter.json
	$(MAKE) --no-print-directory check-reset-x CHECKS=$(HOLD_CHECKS) CHECKS_RTL="$(HOLD_RTL)"

# The changed bench's latency run, as the sign-off builds it
HOLD_BENCH := $(HOLD_CHECKS)/latency
HOLD_BENCH_SOURCES = $(HOLD_SRC)/rtl/sf_pkg.sv $(HOLD_SRC)/model/sf_ref_model.sv $(HOLD_SRC)/tb/sf_tb_pkg.sv \
    $(filter-out $(HOLD_SRC)/rtl/sf_pkg.sv,$(sort $(wildcard $(HOLD_SRC)/rtl/*.sv))) $(BENCH_MACROS) $(BENCH_CELLS) \
    $(HOLD_SRC)/tb/sf_tb.sv

hold-latency: $(HOLD_SRC)/designs/snoop_filter.json scripts/check_latency
	@mkdir -p $(HOLD_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	    --Mdir $(HOLD_BENCH)/verilator $(HOLD_BENCH_SOURCES) > $(HOLD_BENCH)/verilator.log 2>&1 || \
	    { tail -n 40 $(HOLD_BENCH)/verilator.log; exit 1; }
	timeout 300 $(HOLD_BENCH)/verilator/V$(BENCH_TOP) +test=latency +period_ns=$(BENCH_PERIOD_NS) \
	    > $(HOLD_BENCH)/test=latency.log 2>&1 || { tail -n 20 $(HOLD_BENCH)/test=latency.log; exit 1; }
	scripts/check_latency $(HOLD_BENCH)/test=latency.log --limit 12

hold-checks: hold-scan hold-spares hold-slvt hold-reset-x hold-latency hold-paths

.PHONY: hold-levels hold-flat hold-scan hold-spares hold-slvt hold-reset-x hold-latency hold-checks

# NEW PATHS
# The slack of each path that the change adds, and of the two existing paths beside it, on the final layouts of
# release 1.2 and of the change
hold-paths: $(HOLD)/final/snoop_filter.gds
	$(call flow_run,$(HOLD)/paths_1.2.log,$(SNOOP_FILTER_PNR) $(SNOOP_FILTER_SCENES) LAYOUT=$(HOLD_START) \
	    REPORT=$(HOLD)/paths_1.2.txt $(PNR_CMD) flow/hold/paths.tcl)
	$(call flow_run,$(HOLD)/paths.log,$(SNOOP_FILTER_PNR) $(SNOOP_FILTER_SCENES) LAYOUT=$(HOLD)/final/snoop_filter \
	    USED_SPARES=$(HOLD_ECO)/used_spares.txt REPORT=$(HOLD)/paths.txt $(PNR_CMD) flow/hold/paths.tcl)
	paste $(HOLD)/paths_1.2.txt $(HOLD)/paths.txt | head -8
	tail -n +9 $(HOLD)/paths.txt

.PHONY: hold-paths
