# Murphi protocol models, run outside CI

MODEL_DIR = $(BUILD)/model
MODEL_THREADS = 4
MODEL_TIMEOUT = 300
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck

# Switches that each drop a rule the models need. Every one of them must give
# a counterexample.
MESSAGE_COUNTEREXAMPLES = EMPTY_WRITE_TAKES_NO_WAY SLOT_LOCK
PIPELINE_COUNTEREXAMPLES = WRITEBACK_KEEPS_FORWARDED PINS READY_HEAD_HOLDS

.PHONY: model model-message model-pipeline model-counterexamples

model: model-message model-pipeline

# A run that hits the time limit fails too, with timeout's status 124.
model-message model-pipeline: model-%: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	tail -4 $(MODEL_DIR)/$*.log

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.c: murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

# Each variant must stop on an error of its own, not on the time limit.
model-counterexamples:
	mkdir -p $(MODEL_DIR)/variants
	set -e; \
	run_variant() { \
	  name=$$1; source=$$2; edit=$$3; \
	  sed "$$edit" $$source > $(MODEL_DIR)/variants/$$name.m; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/variants/$$name.c $(MODEL_DIR)/variants/$$name.m; \
	  gcc -O2 -mcx16 -o $(MODEL_DIR)/variants/$$name $(MODEL_DIR)/variants/$$name.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/variants/$$name > $(MODEL_DIR)/variants/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$$name: no counterexample"; exit 1; fi; \
	  echo "$$name: $$(grep -A2 'error trace for' $(MODEL_DIR)/variants/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	}; \
	for switch in $(MESSAGE_COUNTEREXAMPLES); do \
	  run_variant message_$$switch murphi/message.m "s/^  $$switch: true;/  $$switch: false;/"; \
	done; \
	for switch in $(PIPELINE_COUNTEREXAMPLES); do \
	  run_variant pipeline_$$switch murphi/pipeline.m "s/^  $$switch: true;/  $$switch: false;/"; \
	done; \
	run_variant pipeline_MIN_AGE_3 murphi/pipeline.m "s/^  MIN_AGE: 4;/  MIN_AGE: 3;/"
