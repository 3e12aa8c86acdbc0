# PROJECT CHECKS
# On the product's levels (flow/common.mk), each product in a folder of its own. The derivative's top is the base
# top's layout, so its floorplan, placement and spare list are the base top's.
CHECKS := $(BUILD)/checks$(PRODUCT_SUFFIX)
CHECKS_TOP_BASE := $(BUILD)/snoop_filter

# FLOW RESULTS
# Each flow writes a stage's DEF and netlist beside its database, and the bank's final netlist beside its GDS.
CHECKS_BANK_FLOORPLAN ?= $(SF_BANK)/floorplan.odb
CHECKS_BANK_PLACED    ?= $(SF_BANK)/placed.odb
CHECKS_BANK_FINAL     ?= $(SF_BANK)/final/sf_bank.gds
CHECKS_TOP_PLACED     ?= $(CHECKS_TOP_BASE)/placed.odb
CHECKS_TOP_FINAL      ?= $(SNOOP_FILTER)/final/snoop_filter.gds

CHECKS_RTL    := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_MACROS := $(foreach sram,$(SF_BANK_SRAMS),tb/macros/$(sram).sv)
CHECKS_LEF    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(SF_BANK_SRAMS)))
CHECKS_DEFINES := $(addprefix +define+,$(SF_BANK_DEFINES))

# KIT CELL MODELS
# The kit models its RVT cells only. LVT and SLVT cells have the same functions, so their models are the RVT
# ones renamed, without the primitives that the RVT files already define.
CHECKS_CELL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_CELLS_RVT := $(addprefix $(CHECKS_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(CHECKS_CELL_DIR)/empty.v
CHECKS_CELLS     := $(CHECKS_CELLS_RVT) $(CHECKS)/cells/asap7sc7p5t_L.v $(CHECKS)/cells/asap7sc7p5t_SL.v

$(CHECKS)/cells/asap7sc7p5t_%.v: $(CHECKS_CELLS_RVT)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(call checks_simulate,LOG,TOP,FILES,PLUSARGS,PASS LINE[,SIMULATION]): one simulation, which passes only if it
# exits 0 and prints the pass line. SIMULATION names the tool function, check_simulation unless given. A failure
# sets failed=1 and shows the count and the first of the simulator's errors.
checks_simulate = timeout 900 $(call $(strip $(or $(6),check_simulation)),$(2),$(3),$(4)) > $(1) 2>&1; status=$$?; \
    grep -E '^(RESET_X|SCAN|VICTIM|RATE|RING) ' $(1); \
    if [ $$status -eq 0 ] && grep -qx '$(5)' $(1); then echo "pass $(1)"; \
    else echo "$$(grep -c -i -E 'error|fatal' $(1)) errors, the first:"; grep -i -E -A1 -m 4 'error|fatal' $(1); \
    echo "FAIL $(1) (exit $$status)"; failed=1; fi

.PHONY: checks check-rate-patch check-abstract check-grades check-reset-x check-scan check-scan-bank check-scan-top check-utilization check-utilization-bank \
    check-utilization-top check-slvt check-floorplan check-spares check-latency check-victim check-rate check-ring

# FOUR-STATE RESET
# From X in every register and SRAM, with the specification's shortest resets (one cycle of each clock) and with
# longer ones, on the RTL and with the bank's synthesized netlist in place of its RTL.
CHECKS_RESET_RTL   := $(CHECKS_DEFINES) $(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_CELLS_RVT) tests/reset_x/reset_x_tb.sv
CHECKS_RESET_GATES := $(filter-out rtl/sf_bank.sv,$(CHECKS_RTL)) $(SF_BANK)/synth/sf_bank.v $(CHECKS_MACROS) \
    $(CHECKS_CELLS) tests/reset_x/reset_x_tb.sv

check-reset-x: $(filter-out +define+%,$(CHECKS_RESET_RTL)) $(CHECKS_RESET_GATES)
	@mkdir -p $(CHECKS)/reset_x; failed=0; \
	$(call checks_simulate,$(CHECKS)/reset_x/rtl_short.log,reset_x_tb,$(CHECKS_RESET_RTL), \
	    +reset_cycles=1 +ring_reset_cycles=1,RESET_X PASS); \
	$(call checks_simulate,$(CHECKS)/reset_x/rtl_long.log,reset_x_tb,$(CHECKS_RESET_RTL), \
	    +reset_cycles=16 +ring_reset_cycles=3,RESET_X PASS); \
	$(call checks_simulate,$(CHECKS)/reset_x/bank_netlist_short.log,reset_x_tb,$(CHECKS_RESET_GATES), \
	    +reset_cycles=1 +ring_reset_cycles=1,RESET_X PASS); \
	exit $$failed

# SCAN SHIFT
# The chains are traced in each level's final netlist first, with its clock tree and repair buffers. The
# simulation then shifts a random pattern through every chain at once, with scan_en high, and expects it at
# scan_out after exactly each chain's length. The top's bank chains run through the bank's final netlist, the
# one its abstract was written from.
CHECKS_SCAN_BANK   := $(CHECKS_BANK_FINAL:.gds=.v)
CHECKS_SCAN_TOP    := $(CHECKS_TOP_FINAL:.gds=.v) $(CHECKS_BANK_FINAL:.gds=.v)
CHECKS_SCAN_COMMON := $(CHECKS_MACROS) $(CHECKS_CELLS) tests/scan_shift/scan_flush.sv

$(CHECKS)/scan/sf_bank.chains: $(CHECKS_BANK_FINAL) scripts/scan_chains
	@mkdir -p $(@D)
	scripts/scan_chains sf_bank $(CHECKS_SCAN_BANK) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(CHECKS)/scan/snoop_filter.chains: $(CHECKS_TOP_FINAL) $(CHECKS_BANK_FINAL) scripts/scan_chains
	@mkdir -p $(@D)
	scripts/scan_chains snoop_filter $(CHECKS_SCAN_TOP) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

check-scan-bank: $(CHECKS)/scan/sf_bank.chains $(CHECKS_SCAN_COMMON) tests/scan_shift/sf_bank_scan_tb.sv
	@cat $<; failed=0; \
	$(call checks_simulate,$(CHECKS)/scan/sf_bank.log,sf_bank_scan_tb, \
	    $(CHECKS_SCAN_BANK) $(CHECKS_SCAN_COMMON) tests/scan_shift/sf_bank_scan_tb.sv,+chains=$<,SCAN PASS); \
	exit $$failed

check-scan-top: $(CHECKS)/scan/snoop_filter.chains $(CHECKS_SCAN_COMMON) tests/scan_shift/snoop_filter_scan_tb.sv
	@cat $<; failed=0; \
	$(call checks_simulate,$(CHECKS)/scan/snoop_filter.log,snoop_filter_scan_tb, \
	    $(CHECKS_SCAN_TOP) $(CHECKS_SCAN_COMMON) tests/scan_shift/snoop_filter_scan_tb.sv,+chains=$<,SCAN PASS); \
	exit $$failed

check-scan: check-scan-bank check-scan-top

# UTILIZATION
# Cells and macros over the core. The bank starts at the specification's 56% at its floorplan, within the row and
# site grid. The placed bank and the top have no set figure and are reported.
check-utilization-bank: $(CHECKS_BANK_FLOORPLAN) $(CHECKS_BANK_PLACED) scripts/utilization
	scripts/utilization $(CHECKS_BANK_FLOORPLAN:.odb=.def) --lef $(CHECKS_LEF) --target 56 --tolerance 0.5
	scripts/utilization $(CHECKS_BANK_PLACED:.odb=.def) --lef $(CHECKS_LEF)

check-utilization-top: $(CHECKS_TOP_PLACED) scripts/utilization
	scripts/utilization $(CHECKS_TOP_PLACED:.odb=.def) --lef $(CHECKS_LEF) $(SNOOP_FILTER_BANK_LEF)

check-utilization: check-utilization-bank check-utilization-top

# SLVT SHARE
# The share of SLVT cells in each level's final layout, against the specification's 25%
check-slvt: $(SF_BANK)/final/sf_bank.gds $(SNOOP_FILTER)/final/snoop_filter.gds scripts/slvt_share
	scripts/slvt_share $(SF_BANK)/final/sf_bank.def
	scripts/slvt_share $(SNOOP_FILTER)/final/snoop_filter.def

# FLOORPLANS
# Each level's die at its frozen outline, and the bank's rows, macros and pins as its floorplan script states them
check-floorplan: sf_bank-check
	scripts/check_floorplan --level snoop_filter --floorplan $(CHECKS_TOP_BASE)/floorplan.def

# SPARE CELLS
# Each level's final layout and netlist against the spare stage's list: every spare present, in place, at its
# size and fixed, its inputs on its cluster's tie cell, its outputs open and its flops clocked, and at the top
# the revision's tie cells, which must give the revision of the ID register's RTL value.
REVISION := 0x$(shell sed -n "s/.*ID_VALUE = 32'h[0-9a-fA-F_]*\([0-9a-fA-F][0-9a-fA-F]\);.*/\1/p" rtl/sf_cfg_regs.sv)

check-spares: $(SF_BANK)/final/sf_bank.gds $(SNOOP_FILTER)/final/snoop_filter.gds scripts/check_spares
	scripts/check_spares --planned $(SF_BANK)/spares.txt --def $(SF_BANK)/final/sf_bank.def \
	    --netlist $(SF_BANK)/final/sf_bank.v
	scripts/check_spares --planned $(CHECKS_TOP_BASE)/spares.txt --def $(SNOOP_FILTER)/final/snoop_filter.def \
	    --netlist $(SNOOP_FILTER)/final/snoop_filter.v --revision $(REVISION)

# BANK BUDGETS OF THE TWO GRADES
# The same minimum delays, and no more time inside the bank at 900 MHz than at 800 MHz, for every port
check-grades: scripts/check_grades signoff/$(SF_BANK_LEVEL).toml signoff/$(SF_BANK_LEVEL)_900.toml
	scripts/check_grades signoff/$(SF_BANK_LEVEL).toml signoff/$(SF_BANK_LEVEL)_900.toml

# LATENCY TO EVERY BANK
# The bench's latency run, built as the sign-off builds it for the product, held to 12 cycles for each bank.
$(CHECKS)/latency/verilator/V$(BENCH_TOP): $(BENCH_SOURCES) $(CHECKS_MACROS) $(BENCH_CELLS)
	@mkdir -p $(CHECKS)/latency
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style $(addprefix -D,$(SF_BANK_DEFINES)) \
	    --top-module $(BENCH_TOP) --Mdir $(@D) $(BENCH_PACKAGES) $(BENCH_RTL) $(CHECKS_MACROS) $(BENCH_CELLS) tb/sf_tb.sv \
	    > $(CHECKS)/latency/verilator.log 2>&1 || { tail -n 40 $(CHECKS)/latency/verilator.log; exit 1; }

check-latency: $(CHECKS)/latency/verilator/V$(BENCH_TOP) scripts/check_latency
	timeout 300 $< +test=latency +period_ns=$(BENCH_PERIOD_NS) > $(CHECKS)/latency/test=latency.log 2>&1 || \
	    { tail -n 20 $(CHECKS)/latency/test=latency.log; exit 1; }
	scripts/check_latency $(CHECKS)/latency/test=latency.log --limit 12

# VICTIM ENTRY OF A WALK
# One bank whose table is full with entry 7 alone at the lowest count, so that a new prefix walks entry 7's
# lines and no other. The test is first seen to fail on two copies of the prefix table with bit 6 of the victim
# search's candidates stuck at 1, in the first level of the victim index tree and at the tree's input.
CHECKS_VICTIM_TB     := tests/cases/victim/victim_walk_tb.sv
CHECKS_VICTIM_MUTANT := tests/cases/victim/make_mutant
checks_victim_files   = $(CHECKS_DEFINES) $(patsubst rtl/sf_prefix_table.sv,$(1),$(CHECKS_RTL)) $(CHECKS_MACROS) \
    $(CHECKS_CELLS_RVT) $(CHECKS_VICTIM_TB)

check-victim: $(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_CELLS_RVT) $(CHECKS_VICTIM_TB) $(CHECKS_VICTIM_MUTANT)
	@mkdir -p $(CHECKS)/victim; failed=0; \
	for variant in select input; do \
	  mutant=$(CHECKS)/victim/mutant_$$variant; mkdir -p $$mutant; \
	  $(CHECKS_VICTIM_MUTANT) rtl/sf_prefix_table.sv $$mutant/sf_prefix_table.sv $$variant || { failed=1; continue; }; \
	  timeout 300 $(call check_simulation,victim_walk_tb,$(call checks_victim_files,$$mutant/sf_prefix_table.sv),) \
	      > $$mutant.log 2>&1; status=$$?; \
	  grep -E '^VICTIM ' $$mutant.log; \
	  if [ $$status -ne 0 ] && grep -qx 'VICTIM FAIL' $$mutant.log; then echo "mutant $$variant fails $$mutant.log"; \
	  else echo "FAIL mutant $$variant not caught $$mutant.log (exit $$status)"; failed=1; fi; \
	done; \
	$(call checks_simulate,$(CHECKS)/victim/rtl.log,victim_walk_tb,$(call checks_victim_files,rtl/sf_prefix_table.sv), \
	    ,VICTIM PASS); \
	exit $$failed

# BANK RATE
# Each bank fed lookups, then writes, from one port and from four, with every ready high: one lookup per cycle
# and one write every two cycles. Then each bank is filled and fed writes of new lines, each of which victimizes a
# way: one write every two cycles with its back-invalidation after its response, at sets that do not recur within
# eight requests; at uniform sets the rate is printed beside it. The test is first seen to fail on two copies of
# the response queue, one that spends a returned credit only after counting it and one that starts with a single
# credit, and on the RTL with release 2.2's back-invalidation path (a patch of the present RTL).
CHECKS_RATE_TB := tests/cases/throughput/bank_rate_tb.sv
CHECKS_RATE_PATCH := tests/cases/throughput/binv_path_release_2_2.patch
checks_rate_files = $(CHECKS_DEFINES) $(patsubst rtl/%,$(1)/%,$(CHECKS_RTL)) $(CHECKS_MACROS) \
    $(CHECKS_CELLS_RVT) $(CHECKS_RATE_TB)
# The patch is generated, after a change to the RTL, by make check-rate-patch from the release's commit.
RATE_PATCH_RELEASE := 3a81bbc

check-rate-patch:
	{ echo "Generated by make check-rate-patch: the RTL of release 2.2 ($(RATE_PATCH_RELEASE)) as a patch of the committed RTL."; \
	  echo "git diff --no-color HEAD $(RATE_PATCH_RELEASE) -- rtl/"; echo; \
	  git diff --no-color HEAD $(RATE_PATCH_RELEASE) -- rtl/; } > $(CHECKS_RATE_PATCH)

CHECKS_RATE_MUTANT_late := s/assign has_credit = (credits != '0) || credit;/assign has_credit = credits != '0;/
CHECKS_RATE_MUTANT_single := s/credits       <= CREDIT_W'(FOOT_RSP_DEPTH);/credits       <= CREDIT_W'(1);/

check-rate: $(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_CELLS_RVT) $(CHECKS_RATE_TB) $(CHECKS_RATE_PATCH)
	@mkdir -p $(CHECKS)/rate; failed=0; \
	for variant in late single release_2_2; do \
	  mutant=$(CHECKS)/rate/mutant_$$variant; rm -rf $$mutant; mkdir -p $$mutant; cp $(CHECKS_RTL) $$mutant/; \
	  case $$variant in \
	    late) sed -i -e "$(CHECKS_RATE_MUTANT_late)" $$mutant/sf_rsp_queue.sv;; \
	    single) sed -i -e "$(CHECKS_RATE_MUTANT_single)" $$mutant/sf_rsp_queue.sv;; \
	    release_2_2) patch -s -p2 -d $$mutant < $(CHECKS_RATE_PATCH) || { echo "FAIL mutant $$variant: the patch does not apply"; failed=1; continue; };; \
	  esac; \
	  if diff -q rtl $$mutant > /dev/null; then echo "FAIL mutant $$variant: no line changed"; failed=1; continue; fi; \
	  timeout 900 $(call check_simulation,bank_rate_tb,$(call checks_rate_files,$$mutant),) \
	      > $$mutant.log 2>&1; status=$$?; \
	  grep -E '^RATE ' $$mutant.log; \
	  if [ $$status -ne 0 ] && grep -qx 'RATE FAIL' $$mutant.log; then echo "mutant $$variant fails $$mutant.log"; \
	  else echo "FAIL mutant $$variant not caught $$mutant.log (exit $$status)"; failed=1; fi; \
	done; \
	$(call checks_simulate,$(CHECKS)/rate/rtl.log,bank_rate_tb,$(call checks_rate_files,rtl),,RATE PASS); \
	exit $$failed

# RING HOLD AFTER A RING RESET
# Frames held at each node behind its reply, and ring resets at six offsets after a reply starts, each followed by
# another held frame. The test is first seen to fail on a copy of the ring node whose holding buffer keeps its
# write pointer through a ring reset, from a start of X and from a start of zeros.
CHECKS_RING_TB := tests/cases/ring/ring_hold_tb.sv
CHECKS_RING_MUTANT := s/^\( *\)hold_write_q <= 3'd0;$$/\1;/
checks_ring_files = $(CHECKS_DEFINES) $(patsubst rtl/sf_ring_node.sv,$(1),$(CHECKS_RTL)) $(CHECKS_MACROS) \
    $(CHECKS_CELLS_RVT) $(CHECKS_RING_TB)

# $(call checks_ring_mutant,SIMULATION,LOG,START): the mutant must print RING FAIL and exit nonzero
checks_ring_mutant = timeout 900 $(1) > $(2) 2>&1; status=$$?; \
    grep -E '^RING .* errors' $(2) | head -n 3; \
    if [ $$status -ne 0 ] && grep -qx 'RING FAIL' $(2); then echo "mutant fails from a start of $(3): $(strip $(2))"; \
    else echo "FAIL mutant not caught from a start of $(3): $(strip $(2)) (exit $$status)"; failed=1; fi

CHECKS_RING_COPY := $(CHECKS)/ring/mutant/sf_ring_node.sv

check-ring: $(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_CELLS_RVT) $(CHECKS_RING_TB)
	@mkdir -p $(dir $(CHECKS_RING_COPY)); failed=0; \
	sed -e "$(CHECKS_RING_MUTANT)" rtl/sf_ring_node.sv > $(CHECKS_RING_COPY); \
	if [ "$$(diff rtl/sf_ring_node.sv $(CHECKS_RING_COPY) | grep -c '^>')" != 1 ]; then \
	  echo "FAIL mutant: not exactly one line changed"; failed=1; \
	else \
	  $(call checks_ring_mutant,$(call check_simulation,ring_hold_tb,$(call checks_ring_files,$(CHECKS_RING_COPY)),), \
	      $(CHECKS)/ring/mutant_x.log,X); \
	  $(call checks_ring_mutant,$(call check_simulation_zero_start,ring_hold_tb,$(call checks_ring_files,$(CHECKS_RING_COPY)),), \
	      $(CHECKS)/ring/mutant_zero.log,zeros); \
	fi; \
	$(call checks_simulate,$(CHECKS)/ring/rtl_x.log,ring_hold_tb,$(call checks_ring_files,rtl/sf_ring_node.sv),,RING PASS); \
	$(call checks_simulate,$(CHECKS)/ring/rtl_zero.log,ring_hold_tb,$(call checks_ring_files,rtl/sf_ring_node.sv),,RING PASS, \
	    check_simulation_zero_start); \
	exit $$failed

# DERIVATIVE ABSTRACT
# The derivative bank against the base bank as the top sees them: outline, pins, supply straps, chains, port
# budgets of both grades, the clock pin's load and mean register arrival, and obstructions no larger than the
# base bank's. The plan (Derivative W256) sets the tolerances from the top's clock targets. The compare is first
# seen to fail on copies of the derivative's inputs with one change each, and to pass on an unchanged copy.
ABSTRACT_BASE := $(BUILD)/sf_bank
ABSTRACT_ARRIVAL_TOLERANCE_PS ?= 5
ABSTRACT_CLOCK_LOAD_TOLERANCE_FF ?= 0.3
ABSTRACT_INPUTS = --reference-views $(ABSTRACT_BASE)/views --views $(SF_BANK_VIEWS) \
    --reference-chains $(ABSTRACT_BASE)/final/sf_bank.v --chains $(SF_BANK)/final/sf_bank.v \
    --budgets signoff/sf_bank.toml signoff/$(SF_BANK_LEVEL).toml \
    --budgets signoff/sf_bank_900.toml signoff/$(SF_BANK_LEVEL)_900.toml \
    --arrival-tolerance-ps $(ABSTRACT_ARRIVAL_TOLERANCE_PS) --clock-load-tolerance-ff $(ABSTRACT_CLOCK_LOAD_TOLERANCE_FF)

check-abstract: $(ABSTRACT_BASE)/views/sf_bank.lef $(SF_BANK_VIEWS)/sf_bank.lef scripts/compare_abstracts \
    tests/cases/abstract/run_cases
	tests/cases/abstract/run_cases $(ABSTRACT_INPUTS)
	scripts/compare_abstracts $(ABSTRACT_INPUTS)

# ALL CHECKS
# make -k checks runs every check even when an earlier one fails; the derivative adds its abstract's.
checks: check-reset-x check-scan check-utilization check-slvt check-floorplan check-spares check-latency check-grades \
    check-victim check-rate check-ring $(if $(filter w256,$(SF_PRODUCT)),check-abstract)
