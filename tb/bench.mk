# TESTBENCH
# bench runs every entry of BENCH_RUNS in Verilator, bench-sim the same runs in the
# four-state simulator, through bench_simulation of tools/tools.mk.

BENCH_DIR       := $(BUILD)/bench
BENCH_TOP       := sf_tb
BENCH_PERIOD_NS := 1.25
BENCH_THREADS   := 2

BENCH_PACKAGES  := rtl/sf_pkg.sv model/sf_ref_model.sv tb/sf_tb_pkg.sv
BENCH_RTL       := $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS    := $(sort $(wildcard tb/macros/fakeram_*.sv))
BENCH_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES   := $(BENCH_PACKAGES) $(BENCH_RTL) $(BENCH_MACROS) tb/sf_tb.sv

# run names as the sign-off names them: plusargs joined by commas
BENCH_RUNS := test=workload test=latency test=hazards test=binv_hold test=walk test=reset \
              test=ring test=backpressure test=random,seed=1 test=random,seed=2 test=random,seed=3 test=cases

# A run passes when its last line of its own is BENCH PASS and nothing failed.
define bench_verdict
if grep -q '^ERROR\|BENCH FAIL\|%Error\|[Aa]ssertion failed' $(1) || \
   [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
  echo "FAIL $(2)"; failed=1; else echo "pass $(2)"; fi
endef

.PHONY: bench bench-build bench-sim

bench-build: $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_CELLS) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_PACKAGES) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) tb/sf_tb.sv \
	  > $(BENCH_DIR)/verilator.log 2>&1 || (tail -n 40 $(BENCH_DIR)/verilator.log; exit 1)

bench: bench-build
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  run_start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$plusargs > $$log 2>&1; \
	  seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$run_start}"); \
	  grep '^FIGURE' $$log || true; \
	  $(call bench_verdict,$$log,$$run ($$seconds s)); \
	done; \
	total=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}"); \
	echo "all runs: $$total s (the sign-off allows 40 s)"; \
	exit $$failed

bench-sim:
	@mkdir -p $(BENCH_DIR)/sim; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim/$$run.log; \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  timeout 1800 $(call bench_simulation,$(BENCH_TOP)) $(BENCH_PACKAGES) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) tb/sf_tb.sv \
	    $$plusargs > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$run); \
	done; \
	exit $$failed
