MODEL_DIR = $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES = messages pipeline
MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off
MODEL_CC_FLAGS = -O2 -mcx16

# fault cases: each must end in an error trace; make model runs none of them
MODEL_FAULTS_messages = FAULT_ANY_ELIGIBLE_BLOCKS_FILL FAULT_REPLAY_BEFORE_REQUEST_SENT \
  FAULT_FILL_IGNORES_EVICT_BUFFER FAULT_FILL_WRITES_PRESENT_LINE FAULT_REQUEST_BEFORE_FILLS_DONE \
  FAULT_REQUEST_BEFORE_EVICTION FAULT_REQUEST_NAMES_TWO_LINES
MODEL_FAULTS_pipeline = FAULT_NO_CANCEL FAULT_NO_DRAIN FAULT_NO_HIT_EXCHANGE \
  FAULT_ANY_ELIGIBLE_BLOCKS_FILL FAULT_REPLAY_MIRROR_OVERWRITE FAULT_NO_BLOCK FAULT_DROP_DIRTY_VICTIM

.PHONY: model model-faults model-rumur
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)

model-rumur:
	@command -v rumur > /dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }

$(MODEL_DIR)/%.c: protocol/%.m | model-rumur
	@mkdir -p $(@D)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc $(MODEL_CC_FLAGS) -o $@ $< -lpthread

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name.verifier > $$log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -E 'states, [0-9]+ rules fired' $$log | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ]; then \
	    echo "model $$name passed in $$seconds s: $$explored"; \
	  else \
	    status=1; \
	    if [ $$code -eq 124 ]; then echo "model $$name FAILED: ran past $(MODEL_TIME_LIMIT) s"; \
	    else echo "model $$name FAILED in $$seconds s: $$explored"; fi; \
	    { grep -v '^[[:space:]]*$$' $$log | grep -A1 'error trace for' | tail -1; grep 'not hit' $$log; } | sed 's/^[[:space:]]*/  /'; \
	    echo "  trace in $$log"; \
	  fi; \
	done; \
	exit $$status

# each fault case is built from the model with one constant set true
model-faults: | model-rumur
	@mkdir -p $(MODEL_DIR)/faults
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  faults="$(MODEL_FAULTS_messages)"; \
	  if [ $$name = pipeline ]; then faults="$(MODEL_FAULTS_pipeline)"; fi; \
	  for fault in $$faults; do \
	    base=$(MODEL_DIR)/faults/$$name-$$fault; \
	    sed "s/^\(  $$fault\): false;/\1: true;/" protocol/$$name.m > $$base.m; \
	    if ! grep -q "^  $$fault: true;" $$base.m; then echo "$$name $$fault: no such fault case"; status=1; continue; fi; \
	    rumur $(MODEL_RUMUR_FLAGS) --quiet --output $$base.c $$base.m \
	      && cc $(MODEL_CC_FLAGS) -o $$base.verifier $$base.c -lpthread || { status=1; continue; }; \
	    timeout $(MODEL_TIME_LIMIT) $$base.verifier > $$base.log 2>&1; \
	    if grep -q 'error trace for' $$base.log; then \
	      echo "$$name $$fault caught: $$(grep -v '^[[:space:]]*$$' $$base.log | grep -A1 'error trace for' | tail -1 | sed 's/^[[:space:]]*//; s/^.*: //')"; \
	    else \
	      echo "$$name $$fault NOT caught"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
