MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -O2 -mcx16 -pthread

# PASSING RUNS
# name, source, deadlock mode, constants changed from the source
MODEL_PASS_RUNS := messages_victim messages_walk bank_pipe bank_pipe_presence

messages_victim_ARGS := protocol/messages.m stuck
messages_walk_ARGS := protocol/messages.m stuck LAYOUT_WALK=true
bank_pipe_ARGS := protocol/bank_pipe.m stuttering
bank_pipe_presence_ARGS := protocol/bank_pipe.m stuttering CLUSTER_COUNT=2 REQUEST_BUDGET=3 PRELOAD_BUDGET=2

# RUNS THAT MUST FIND A COUNTEREXAMPLE
# Each clears one fix, and the run fails unless the named check fires.
MODEL_CEX_RUNS := messages_binv_overtakes messages_two_ports messages_no_set_hold \
  messages_snoop_before_grant messages_snoop_waits_all \
  bank_pipe_no_set_wait bank_pipe_no_binv_hold bank_pipe_no_recheck

messages_binv_overtakes_ARGS := protocol/messages.m stuck BINV_AFTER_RESPONSES=false
messages_binv_overtakes_EXPECT := invariant "every cached line is tracked or covered" failed
messages_two_ports_ARGS := protocol/messages.m stuck ONE_PORT_PER_LINE=false
messages_two_ports_EXPECT := invariant "every cached line is tracked or covered" failed
messages_no_set_hold_ARGS := protocol/messages.m stuck HOLD_VICTIM_SET=false
messages_no_set_hold_EXPECT := invariant "at most one unique holder" failed
messages_snoop_before_grant_ARGS := protocol/messages.m stuck SNOOP_AFTER_ANSWERED=false
messages_snoop_before_grant_EXPECT := invariant "every cached line is tracked or covered" failed
messages_snoop_waits_all_ARGS := protocol/messages.m stuck SNOOP_AFTER_UNANSWERED=true
messages_snoop_waits_all_EXPECT := deadlock
bank_pipe_no_set_wait_ARGS := protocol/bank_pipe.m stuttering WAIT_FOR_SET_WRITE=false
bank_pipe_no_set_wait_EXPECT := response hit differs from the reference
bank_pipe_no_binv_hold_ARGS := protocol/bank_pipe.m stuttering HOLD_BINV_SET=false
bank_pipe_no_binv_hold_EXPECT := response for a line with an unaccepted binv
bank_pipe_no_recheck_ARGS := protocol/bank_pipe.m stuttering RECHECK_AFTER_DRAIN=false
bank_pipe_no_recheck_EXPECT := walk started while an entry was free

# BUILD ONE RUN
# The constants are rewritten in a copy under the build folder, and a name
# that is not found stops the run.
define model_build
	@mkdir -p $(MODEL_DIR)
	@cp $(word 1,$(2)) $(MODEL_DIR)/$(1).m
	@for setting in $(wordlist 3,20,$(2)); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: [A-Za-z0-9_]*;/  $$name: $$value;/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(MODEL_DIR)/$(1).m || { echo "MODEL FAIL $(1): no constant $$name"; exit 1; }; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(word 2,$(2)) --colour off \
	  --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c
endef

define model_figures
$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$(1).log | tail -1)
endef

.PHONY: model model-runs $(addprefix model-,$(MODEL_PASS_RUNS) $(MODEL_CEX_RUNS))

# Runs go one after the other, so that each keeps to its two threads.
model:
	@rm -f $(MODEL_DIR)/summary.txt
	@$(MAKE) --no-print-directory -j1 model-runs
	@cat $(MODEL_DIR)/summary.txt

model-runs: $(addprefix model-,$(MODEL_PASS_RUNS) $(MODEL_CEX_RUNS))

$(addprefix model-,$(MODEL_PASS_RUNS)): model-%:
	$(call model_build,$*,$($*_ARGS))
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "MODEL PASS $*: $(call model_figures,$*)" | tee -a $(MODEL_DIR)/summary.txt; \
	elif [ $$status -eq 124 ]; then \
	  echo "MODEL FAIL $*: not complete after $(MODEL_TIME_LIMIT) s" | tee -a $(MODEL_DIR)/summary.txt; exit 1; \
	else \
	  echo "MODEL FAIL $*: exit $$status, see $(MODEL_DIR)/$*.log" | tee -a $(MODEL_DIR)/summary.txt; exit 1; \
	fi

$(addprefix model-,$(MODEL_CEX_RUNS)): model-%:
	$(call model_build,$*,$($*_ARGS))
	@status=0; \
	expect='$($*_EXPECT)'; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL FAIL $*: no counterexample after $(MODEL_TIME_LIMIT) s" | tee -a $(MODEL_DIR)/summary.txt; exit 1; \
	elif [ $$status -ne 0 ] && grep -qF "$$expect" $(MODEL_DIR)/$*.log; then \
	  echo "MODEL CEX $*: $$expect, as expected, $(call model_figures,$*)" | tee -a $(MODEL_DIR)/summary.txt; \
	else \
	  echo "MODEL FAIL $*: expected $$expect, exit $$status, see $(MODEL_DIR)/$*.log" | tee -a $(MODEL_DIR)/summary.txt; exit 1; \
	fi
