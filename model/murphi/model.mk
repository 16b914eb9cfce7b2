# ===========================================================================
# model.mk : Murphi protocol model runs
# ===========================================================================

MODEL_SRC     ?= model/murphi
MODEL_OUT     ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODEL_CC      ?= cc -O2 -mcx16

# Runs: name, model, constant settings, deadlock mode, expected result.
# A run expected to fail is a seeded fault and must end on an assertion.
MODEL_RUNS := \
  release_opening:release:FIRST_SCENARIO=0,LAST_SCENARIO=0:stuck:pass \
  release_reused:release:FIRST_SCENARIO=1,LAST_SCENARIO=1:stuck:pass \
  release_srst:release:FIRST_SCENARIO=2,LAST_SCENARIO=2:stuck:pass \
  release_drops:release:FIRST_SCENARIO=3,LAST_SCENARIO=3:stuck:pass \
  release_window:release:FIRST_SCENARIO=4,LAST_SCENARIO=4:stuck:pass \
  release_server_first:release:FIRST_SCENARIO=5,LAST_SCENARIO=5:stuck:pass \
  release_no_ack:release:FIRST_SCENARIO=6,LAST_SCENARIO=6:stuck:pass \
  release_reused_own_clear:release:FIRST_SCENARIO=1,LAST_SCENARIO=1,TABLE_RULES=0:stuck:fail \
  release_reused_held_keeps:release:FIRST_SCENARIO=1,LAST_SCENARIO=1,TABLE_RULES=4:stuck:fail \
  release_server_first_clear_both:release:FIRST_SCENARIO=5,LAST_SCENARIO=5,TABLE_RULES=2:stuck:fail \
  release_no_ack_skip_all:release:FIRST_SCENARIO=6,LAST_SCENARIO=6,CHECK_RULE=1:stuck:fail \
  bank:bank:FAULT=0:off:pass \
  bank_four_values:bank:SIGS=1,WINDOW=4:off:pass \
  bank_both_directions:bank:WINDOW=1,DEPART1=1:off:pass \
  bank_no_forward:bank:FAULT=1:off:fail \
  bank_row_compare:bank:FAULT=2:off:fail \
  bank_keep_unforwarded:bank:FAULT=3:off:fail \
  bank_no_merge:bank:FAULT=4:off:fail \
  bank_base_after_change:bank:FAULT=5:off:fail \
  bank_late_removal:bank:FAULT=6:off:fail \
  bank_ready_in_use:bank:FAULT=7:off:fail \
  bank_no_search:bank:FAULT=8:off:fail \
  bank_change_uncounted:bank:FAULT=9:off:fail \
  bank_late_response:bank:FAULT=10:off:fail \
  bank_join_taken:bank:FAULT=11:off:fail \
  bank_ready_late:bank:FAULT=12:off:fail \
  bank_depart_ahead:bank:FAULT=13:off:fail \
  bank_wide_window:bank:WINDOW=5,SIGS=1:off:fail \
  bank_one_count_per_cycle:bank:REPL_PORT=1:off:fail

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not installed"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  IFS=: read name source settings deadlock expect <<< "$$run"; \
	  model=$(MODEL_OUT)/$$name.m; \
	  cp $(MODEL_SRC)/$$source.m $$model; \
	  for setting in $${settings//,/ }; do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    grep -q "^  $$constant *: " $$model || { echo "$$name: no constant $$constant"; exit 1; }; \
	    sed -i "s/^\(  $$constant *: \)[^;]*;/\1$$value;/" $$model; \
	  done; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	        --output $(MODEL_OUT)/$$name.c $$model > $(MODEL_OUT)/$$name.gen.log 2>&1 && \
	  $(MODEL_CC) -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread \
	        >> $(MODEL_OUT)/$$name.gen.log 2>&1; \
	  if [ $$? -ne 0 ]; then \
	    result=broken; \
	  else \
	    start=$$(date +%s.%N); \
	    timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$code -eq 124 ]; then result=timeout; \
	    elif [ $$code -eq 0 ] && grep -q "No error found" $(MODEL_OUT)/$$name.log; then result=pass; \
	    elif [ $$code -ne 0 ] && grep -q "Assertion failed\|[Ii]nvariant .* failed\|deadlock" $(MODEL_OUT)/$$name.log; then result=fail; \
	    else result=broken; fi; \
	  fi; \
	  states=$$(grep -o "[0-9]* states, [0-9]* rules fired" $(MODEL_OUT)/$$name.log 2>/dev/null | tail -1); \
	  reason=$$(grep -m1 "Assertion failed\|[Ii]nvariant .* failed\|deadlock" $(MODEL_OUT)/$$name.log 2>/dev/null | sed 's/^[[:space:]]*//'); \
	  if [ $$result = $$expect ]; then verdict=ok; else verdict=MISS; status=1; fi; \
	  printf "%-32s %-6s expected %-4s %-4s %6.1f s  %s  %s\n" $$name $$result $$expect $$verdict "$${seconds:-0}" "$$states" "$$reason" \
	    | tee -a $(MODEL_OUT)/summary.txt; \
	done; \
	exit $$status
