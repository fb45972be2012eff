MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)/../../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

MODELS := frame_protocol output_pipeline

# the message model has a quiet state with no enabled rule, so only a state with
# no rule at all is a deadlock there; a stalled clock counts as one in the pipeline
DEADLOCK_frame_protocol := stuck
DEADLOCK_output_pipeline := stuttering
export DEADLOCK_frame_protocol DEADLOCK_output_pipeline

# mutant name, model, constant, value, expected failure text
MUTANTS := \
  timeout_at_f_only:frame_protocol:TIMEOUT_BELOW:false:deadlock \
  off_keeps_report:frame_protocol:OFF_TAKES_WINDOW:false:marker_for_F_+_1_before \
  gate_low_bits:frame_protocol:GATE_LOWBITS:true:stub_admitted_into_another_frame \
  skip_two_frames:frame_protocol:MAXSKIP:2:stub_admitted_into_another_frame \
  marker_bypass:output_pipeline:MARKER_BYPASS:true:read_before_the_write_landed \
  extra_credit:output_pipeline:CREDITS:4:output_buffer_overflow

.PHONY: model model-check model-mutants clean-model

model: model-check model-mutants

model-check: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%: $(MODEL_DIR)/%.m
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# a run that errors, times out or ends without the closing line fails
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E "states, .* rules fired" $@ | tail -n 1

# each mutant must be refused by its model for the stated reason
model-mutants:
	mkdir -p $(BUILD)/mutants
	@set -e; for m in $(MUTANTS); do \
	  name=$$(echo $$m | cut -d: -f1); model=$$(echo $$m | cut -d: -f2); \
	  key=$$(echo $$m | cut -d: -f3); value=$$(echo $$m | cut -d: -f4); \
	  text=$$(echo $$m | cut -d: -f5 | tr _ ' '); \
	  out=$(BUILD)/mutants/$$name; \
	  sed "s/^  $$key: [a-z0-9A-Z_]*;/  $$key: $$value;/" $(MODEL_DIR)/$$model.m > $$out.m; \
	  grep -q "^  $$key: $$value;" $$out.m || { echo "mutant $$name: $$key not found"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $$(eval echo \$$DEADLOCK_$$model) --output $$out.c $$out.m; \
	  $(CC) -O2 -mcx16 -o $$out $$out.c -lpthread; \
	  if timeout $(TIME_LIMIT) $$out > $$out.log 2>&1; then \
	    echo "mutant $$name: not refused"; exit 1; \
	  fi; \
	  grep -q "$$text" $$out.log || { echo "mutant $$name: refused for another reason"; tail -n 20 $$out.log; exit 1; }; \
	  echo "mutant $$name: refused ($$text)"; \
	done

clean-model:
	rm -rf $(BUILD)
