# MURPHI MODELS
# Run from the repository root, alone or included by the top Makefile.

MURPHI_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 2
MURPHI_MODELS := bank_protocol switch_sequencer
MURPHI_CHECKERS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%)

.PHONY: model $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)

$(MURPHI_BUILD):
	mkdir -p $@

# Verifier generation and build
$(MURPHI_CHECKERS:%=%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m | $(MURPHI_BUILD)
	rumur --deadlock-detection stuck --pack-state off --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_CHECKERS): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits cleanly within five minutes and reports no error.
$(MURPHI_MODELS:%=model-%): model-%: $(MURPHI_BUILD)/%
	timeout 300 $< > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -n 40 $(MURPHI_BUILD)/$*.log; echo "$*: model check failed"; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/$*.log || { echo "$*: no result in the log"; exit 1; }
	@echo "$*: $$(grep -E 'states, .* rules fired' $(MURPHI_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
