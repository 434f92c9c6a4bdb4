# MURPHI MODELS

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODELS := oh_handshake phy_sequencers

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# A run that errs, times out or ends without its summary fails the target.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states,' $(MODEL_BUILD)/$*.log

$(MODEL_BUILD)/%.c: formal/murphi/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
