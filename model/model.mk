# PROTOCOL MODELS

RUMUR ?= rumur
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_BUILD := build/model

MODEL_RUNS := jec_messages jec_slice_pipe jec_slice_pipe_bank
MODEL_CASES := model_messages_merge_during_unpin model_slice_pipe_claimed_way_hits model_slice_pipe_no_half_rule

.PHONY: model model-tool model-runs model-cases

model: model-runs model-cases
	@echo "model: all runs passed and every bad input was caught"

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)/cases

# The bank configuration checks the west bank, its stalls and the half rule with one op of the
# modelled slice and two of its neighbour in flight, and without hand-over fills, because the whole
# pipeline and the bank together run past the time limit.
$(MODEL_BUILD)/jec_slice_pipe_bank.m: model/jec_slice_pipe.m | model-tool
	sed -e 's/^  BANK: false;/  BANK: true;/' -e 's/^  OPS_IN_FLIGHT: 2;/  OPS_IN_FLIGHT: 1;/' \
	    -e 's/^  NEIGHBOUR_IN_FLIGHT: 0;/  NEIGHBOUR_IN_FLIGHT: 2;/' \
	    -e 's/^  TRACKER_CHOICES: 24;/  TRACKER_CHOICES: 20;/' $< > $@
	grep -q '^  BANK: true;' $@
	grep -q '^  OPS_IN_FLIGHT: 1;' $@
	grep -q '^  NEIGHBOUR_IN_FLIGHT: 2;' $@
	grep -q '^  TRACKER_CHOICES: 20;' $@

$(MODEL_BUILD)/%.m: model/%.m | model-tool
	cp $< $@

$(MODEL_BUILD)/cases/%.m: tests/cases/%.patch model/jec_messages.m model/jec_slice_pipe.m | model-tool
	patch -s -o - model/$$(sed -n 's|^+++ b/model/\([^[:space:]]*\).*|\1|p' $<) $< > $@.tmp
	mv $@.tmp $@

# generate, compile, run
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out fails like an error.
model-runs: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$run.verifier > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model: $$run passed, $$states ($$seconds s wall)"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model: $$run FAILED, time limit of $(MODEL_TIME_LIMIT) s reached (see $$log)"; status=1; \
	  else \
	    echo "model: $$run FAILED, exit $$code (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# A bad input passes this target only when its verifier reports an error before the time limit.
model-cases: $(MODEL_CASES:%=$(MODEL_BUILD)/cases/%.verifier)
	@status=0; \
	for run in $(MODEL_CASES); do \
	  log=$(MODEL_BUILD)/cases/$$run.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/cases/$$run.verifier > $$log 2>&1; \
	  code=$$?; \
	  found=$$(grep -A 2 'error trace for the error' $$log | sed -n '3p' | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 1 ] && grep -q 'error(s) found' $$log; then \
	    echo "model: bad input $$run caught: $$found"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model: bad input $$run FAILED, time limit reached without an error (see $$log)"; status=1; \
	  else \
	    echo "model: bad input $$run FAILED, exit $$code without an error trace (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/cases/%.m
