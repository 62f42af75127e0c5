# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODELS := lifecycle parity_pipeline

.PHONY: model model-faults model-tools $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

model-tools:
	@command -v rumur >/dev/null || { echo "model: installing rumur"; apt-get update -q && apt-get install -y -q rumur; }
	@command -v rumur >/dev/null || { echo "model: rumur is missing"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) is missing"; exit 1; }

# Generate, compile and run one checker
# The checker's exit code alone is not trusted: the log must also carry the
# checker's own closing verdict, so a crash or a time-out never reads as a pass.
$(MODELS:%=model-%): model-%: model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	@rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_DIR)/$*.m
	@echo "model: compiling $*"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s, $(MODEL_THREADS) threads)"
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '^	cover' $(MODEL_BUILD)/$*.log | sed 's/^	/model: $* /'; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^	/model: $* /'; \
	if [ $$status -eq 124 ]; then echo "model: $* FAIL, ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -E -m 3 'failed|violated|deadlock|no free segment slot|not hit' $(MODEL_BUILD)/$*.log | sed 's/^	*/model: /'; \
	  echo "model: $* FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* PASS"

# Faulty variants
# Each variant edits one or two constants of a model. The checker must report
# an error for it, so a variant that passes fails this target.
MODEL_FAULTS := \
  pipeline-forward-only \
  pipeline-retire-on-landing \
  pipeline-drain-on-issue \
  pipeline-youngest-first \
  pipeline-read-under-drain \
  pipeline-late-miss-read \
  pipeline-merge-twice \
  pipeline-write-while-pending \
  pipeline-stale-hold \
  lifecycle-release-at-once \
  lifecycle-accept-unsent \
  lifecycle-early-resume \
  lifecycle-late-duplicate \
  lifecycle-host-limit \
  lifecycle-slots

fault_model_pipeline-forward-only := parity_pipeline
fault_edit_pipeline-forward-only := -e 's/^  FORWARD_ONLY: false;/  FORWARD_ONLY: true;/'
fault_model_pipeline-retire-on-landing := parity_pipeline
fault_edit_pipeline-retire-on-landing := -e 's/^  RETIRE_ON_LANDING: false;/  RETIRE_ON_LANDING: true;/'
fault_model_pipeline-drain-on-issue := parity_pipeline
fault_edit_pipeline-drain-on-issue := -e 's/^  DRAIN_ON_ISSUE: false;/  DRAIN_ON_ISSUE: true;/'
fault_model_pipeline-youngest-first := parity_pipeline
fault_edit_pipeline-youngest-first := -e 's/^  YOUNGEST_FIRST: false;/  YOUNGEST_FIRST: true;/'
fault_model_pipeline-read-under-drain := parity_pipeline
fault_edit_pipeline-read-under-drain := -e 's/^  READ_UNDER_DRAIN: false;/  READ_UNDER_DRAIN: true;/'
fault_model_pipeline-late-miss-read := parity_pipeline
fault_edit_pipeline-late-miss-read := -e 's/^  LATE_MISS_READ: false;/  LATE_MISS_READ: true;/'
fault_model_pipeline-merge-twice := parity_pipeline
fault_edit_pipeline-merge-twice := -e 's/^  UNMARKED_READ: false;/  UNMARKED_READ: true;/'
fault_model_pipeline-write-while-pending := parity_pipeline
fault_edit_pipeline-write-while-pending := -e 's/^  WRITE_WHILE_PENDING: false;/  WRITE_WHILE_PENDING: true;/'
fault_model_pipeline-stale-hold := parity_pipeline
fault_edit_pipeline-stale-hold := -e 's/^  STALE_HOLD: false;/  STALE_HOLD: true;/'
fault_model_lifecycle-release-at-once := lifecycle
fault_edit_lifecycle-release-at-once := -e 's/^  RELEASE_AT_ONCE: false;/  RELEASE_AT_ONCE: true;/'
fault_model_lifecycle-accept-unsent := lifecycle
fault_edit_lifecycle-accept-unsent := -e 's/^  ACCEPT_UNSENT: false;/  ACCEPT_UNSENT: true;/' \
  -e 's/^  CHECK_OWN_COMPLETION: true;/  CHECK_OWN_COMPLETION: false;/'
fault_model_lifecycle-early-resume := lifecycle
fault_edit_lifecycle-early-resume := -e 's/^  EARLY_RESUME: false;/  EARLY_RESUME: true;/'
fault_model_lifecycle-late-duplicate := lifecycle
fault_edit_lifecycle-late-duplicate := -e 's/^  LATE_DUPLICATE: false;/  LATE_DUPLICATE: true;/'
fault_model_lifecycle-host-limit := lifecycle
fault_edit_lifecycle-host-limit := -e 's/^  HOST_LIMIT: ENTRIES;/  HOST_LIMIT: ENTRIES + 1;/'
fault_model_lifecycle-slots := lifecycle
fault_edit_lifecycle-slots := -e 's/^  SLOTS: 4;/  SLOTS: 3;/'

.PHONY: $(MODEL_FAULTS:%=model-fault-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

$(MODEL_FAULTS:%=model-fault-%): model-fault-%: model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: building faulty variant $*"
	@sed $(fault_edit_$*) $(MODEL_DIR)/$(fault_model_$*).m > $(MODEL_BUILD)/fault-$*.m
	@if cmp -s $(MODEL_DIR)/$(fault_model_$*).m $(MODEL_BUILD)/fault-$*.m; then \
	  echo "model: fault $* FAIL, the edit did not apply"; exit 1; fi
	@rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/fault-$*.c $(MODEL_BUILD)/fault-$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault-$* $(MODEL_BUILD)/fault-$*.c -lpthread
	@echo "model: checking faulty variant $*"
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/fault-$* > $(MODEL_BUILD)/fault-$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: fault $* FAIL, ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/fault-$*.log; then \
	  echo "model: fault $* FAIL, the checker did not catch it"; exit 1; fi; \
	grep -E -m 1 'failed|violated|deadlock|no free segment slot' $(MODEL_BUILD)/fault-$*.log | sed 's/^	*/model: fault $* caught: /'; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/fault-$*.log | sed 's/^	/model: fault $* /'; \
	echo "model: fault $* PASS"
