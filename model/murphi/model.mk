# Murphi protocol models

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := wcd_link wcd_link_maintenance wcd_link_two_updates wcd_link_second_failure wcd_link_full_bucket wcd_window
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

.PHONY: model $(MODEL_NAMES:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all models passed"

# Derive the other link configurations. The first takes maintenance, with or without
# BIST, in place of the core reset. The second has both, with two host updates a side, no
# flit loss and no liveness property. Any more in one run goes past the time limit.
$(MODEL_BUILD)/wcd_link_maintenance.m: $(MODEL_DIR)/wcd_link.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: deriving $@"
	sed -e 's/^  CORE_RESET: true;/  CORE_RESET: false;/' -e 's/^  MAINTENANCE_RUN: false;/  MAINTENANCE_RUN: true;/' $< > $@
	grep -q "^  CORE_RESET: false;" $@
	grep -q "^  MAINTENANCE_RUN: true;" $@

$(MODEL_BUILD)/wcd_link_two_updates.m: $(MODEL_DIR)/wcd_link.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: deriving $@"
	sed -e 's/^  HOST_BUDGET: 1;/  HOST_BUDGET: 2;/' -e 's/^  LOSS_BUDGET: 1;/  LOSS_BUDGET: 0;/' -e 's/^  MAINTENANCE_RUN: false;/  MAINTENANCE_RUN: true;/' -e '/^liveness/,$$d' $< > $@
	grep -q "^  HOST_BUDGET: 2;" $@
	grep -q "^  LOSS_BUDGET: 0;" $@
	grep -q "^  MAINTENANCE_RUN: true;" $@

# The third has two restarts of either side, so that a core reset or maintenance can hit
# the restore or resync that the other restart started. It has one host update, on side
# A only, no flit loss and no liveness property.
$(MODEL_BUILD)/wcd_link_second_failure.m: $(MODEL_DIR)/wcd_link.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: deriving $@"
	sed -e 's/^  RESTART_BUDGET: 1;/  RESTART_BUDGET: 2;/' -e 's/^  HOST_SIDES: 2;/  HOST_SIDES: 1;/' -e 's/^  LOSS_BUDGET: 1;/  LOSS_BUDGET: 0;/' -e 's/^  MAINTENANCE_RUN: false;/  MAINTENANCE_RUN: true;/' -e '/^liveness/,$$d' $< > $@
	grep -q "^  RESTART_BUDGET: 2;" $@
	grep -q "^  HOST_SIDES: 1;" $@
	grep -q "^  LOSS_BUDGET: 0;" $@
	grep -q "^  MAINTENANCE_RUN: true;" $@

# The fifth has two keys in a bucket of one way, so that an insert can find the bucket
# full. It takes maintenance only, with host updates on A only, no flit loss and no
# liveness property.
$(MODEL_BUILD)/wcd_link_full_bucket.m: $(MODEL_DIR)/wcd_link.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: deriving $@"
	sed -e 's/^  KEYS: 1;/  KEYS: 2;/' -e 's/^  WAYS: 2;/  WAYS: 1;/' -e 's/^  HOST_BUDGET: 1;/  HOST_BUDGET: 2;/' -e 's/^  HOST_SIDES: 2;/  HOST_SIDES: 1;/' -e 's/^  LOSS_BUDGET: 1;/  LOSS_BUDGET: 0;/' -e 's/^  CORE_RESET: true;/  CORE_RESET: false;/' -e 's/^  MAINTENANCE_RUN: false;/  MAINTENANCE_RUN: true;/' -e '/^liveness/,$$d' $< > $@
	grep -q "^  KEYS: 2;" $@
	grep -q "^  WAYS: 1;" $@
	grep -q "^  HOST_BUDGET: 2;" $@
	grep -q "^  HOST_SIDES: 1;" $@
	grep -q "^  LOSS_BUDGET: 0;" $@
	grep -q "^  CORE_RESET: false;" $@
	grep -q "^  MAINTENANCE_RUN: true;" $@

# generate the verifiers
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@ from $<"
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@echo "model: generating $@ from $<"
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

# compile it
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run each verifier under the time limit. A run that hits the limit fails like an error,
# because a model that runs past five minutes has to be cut down.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s, log $(MODEL_BUILD)/$*.log)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tail -n 1 | sed "s/^[[:space:]]*/model: $*: /"; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED: still running after $(MODEL_TIME_LIMIT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -m 1 -A 2 "error trace for\|violated" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/model: $*: /"; \
	  echo "model: $* FAILED after $$elapsed s (exit $$status)"; \
	  exit 1; \
	fi; \
	echo "model: $* passed in $$elapsed s"
