# PROTOCOL MODELS

MURPHI_DIR := build/murphi
MURPHI_MODELS := link_messages window_pipeline
MURPHI_THREADS := 2
MURPHI_SECONDS := 300

.PHONY: model $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)

# Deadlock detection is off because a drained link and an idle pipeline are legal end states.
# The link model checks progress with its liveness property instead.
$(MURPHI_MODELS:%=model-%): model-%: model/murphi/%.m
	mkdir -p $(MURPHI_DIR)
	rumur --threads $(MURPHI_THREADS) --deadlock-detection off --output $(MURPHI_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MURPHI_DIR)/$* $(MURPHI_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MURPHI_SECONDS) $(MURPHI_DIR)/$* > $(MURPHI_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "$*: $$(($$(date +%s) - start)) s, $$(grep -E '^[[:space:]]*[0-9]+ states,' $(MURPHI_DIR)/$*.log)"; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(MURPHI_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_DIR)/$*.log; then \
	  grep -v 'states explored\|liveness constraints' $(MURPHI_DIR)/$*.log | tail -40; \
	  echo "$*: FAILED"; exit 1; \
	fi
