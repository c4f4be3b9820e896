# PROTOCOL MODELS
# Each model must end with "No error found", and each variant named below must be caught.

MODEL_DIR := model/protocol
MODEL_OUT := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 330
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_NAMES := remap_messages remap_pipeline
MODEL_VARIANTS := \
	remap_messages:UNTAGGED_STATUS \
	remap_messages:SPLIT_ARBITRATION \
	remap_messages:EARLY_RELEASE \
	remap_messages:DONE_PULSE \
	remap_messages:COMMIT_WITHOUT_BUILD \
	remap_messages:FAIL_IGNORES_REQUEST \
	remap_pipeline:EARLY_READ \
	remap_pipeline:STOP_MARGIN

.PHONY: model model-variants
model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.pass) model-variants

# A run passes only on rumur's exit code 0 with its summary line, and fails on anything else.
$(MODEL_OUT)/%.pass: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in" $(MODEL_OUT)/$*.log | tail -1; \
	if [ $$status -ne 0 ]; then echo "$*: FAIL (exit $$status, see $(MODEL_OUT)/$*.log)"; exit 1; fi; \
	if ! grep -q "No error found" $(MODEL_OUT)/$*.log; then echo "$*: FAIL (no summary line)"; exit 1; fi; \
	if ! grep -qE "^[[:space:]]+[0-9]+ states, " $(MODEL_OUT)/$*.log; then echo "$*: FAIL (no state count)"; exit 1; fi; \
	echo "$*: PASS" && touch $@

# Each variant switches one protocol rule to a faulty reading, and rumur must report an error for it.
model-variants: $(MODEL_NAMES:%=$(MODEL_OUT)/%.pass)
	@mkdir -p $(MODEL_OUT)/variants
	@failed=0; for item in $(MODEL_VARIANTS); do \
	  name=$${item%%:*}; switch=$${item#*:}; out=$(MODEL_OUT)/variants/$$name.$$switch; \
	  sed -E "s/^( *$$switch : )(false|0);/\1$$( [ $$switch = STOP_MARGIN ] && echo 3 || echo true );/" \
	    $(MODEL_DIR)/$$name.m > $$out.m; \
	  if cmp -s $$out.m $(MODEL_DIR)/$$name.m; then echo "$$name $$switch: FAIL (switch not found)"; failed=1; continue; fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$out.c $$out.m || { failed=1; continue; }; \
	  $(MODEL_CC) -O2 -mcx16 -o $$out $$out.c -lpthread || { failed=1; continue; }; \
	  status=0; timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -qE "^[[:space:]]+[1-9][0-9]* error\(s\) found" $$out.log; then \
	    echo "$$name $$switch: caught ($$(grep -A2 'error trace' $$out.log | sed -n '3s/^[[:space:]]*//p'))"; \
	  else echo "$$name $$switch: FAIL (not caught, exit $$status)"; failed=1; fi; \
	done; exit $$failed
