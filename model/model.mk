RUMUR ?= rumur
MODEL_BUILD := $(BUILD)/model
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

# larger table, one merge register, bursts of five adds between idle periods
PIPELINE_TRIPLE := -e 's/^  SECTORS: 2;/  SECTORS: 3;/' \
	-e 's/^  ENTRIES: 2;/  ENTRIES: 3;/' \
	-e 's/^  OPERANDS: 3;/  OPERANDS: 4;/' \
	-e 's/^  DRAIN_LIMIT: 24;/  DRAIN_LIMIT: 40;/' \
	-e 's/^  REQUEST_LIMIT: 0;/  REQUEST_LIMIT: 5;/' \
	-e 's/^  WITH_CAS: true;/  WITH_CAS: false;/'

.PHONY: model model-rumur model-pipeline model-pipeline-pair model-pipeline-triple model-messages

model: model-pipeline model-messages

model-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# verifier, log and result of one model
define model_run
$(RUMUR) --threads $(THREADS) $(3) --output $(MODEL_BUILD)/$(1).c $(2)
$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
@start=$$(date +%s); \
timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
echo "$(1): $$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$(1).log | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'), wall $$(( $$(date +%s) - start )) s"; \
if [ $$status -eq 124 ]; then echo "$(1): FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	grep -A3 'error trace for the error' $(MODEL_BUILD)/$(1).log | tail -2; \
	echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
fi; \
echo "$(1): PASS"
endef

model-pipeline: model-rumur
	@if $(MAKE) --no-print-directory model-pipeline-pair model-pipeline-triple; then \
		echo "PASS $$(date -u)" > $(MODEL_BUILD)/pipeline.status; \
	else \
		echo "FAIL pipeline model, see the logs in $(MODEL_BUILD)" > $(MODEL_BUILD)/pipeline.status; exit 1; \
	fi

model-pipeline-pair: model-rumur
	$(call model_run,amo_pipeline,model/amo_pipeline.m,)

model-pipeline-triple: model-rumur
	sed $(PIPELINE_TRIPLE) model/amo_pipeline.m > $(MODEL_BUILD)/amo_pipeline_triple.m
	@test $$(diff model/amo_pipeline.m $(MODEL_BUILD)/amo_pipeline_triple.m | grep -c '^>') -eq 6 || { echo "model: the larger pipeline size was not applied"; exit 1; }
	$(call model_run,amo_pipeline_triple,$(MODEL_BUILD)/amo_pipeline_triple.m,)

model-messages: model-rumur
	$(call model_run,amo_messages,model/amo_messages.m,--deadlock-detection off)
