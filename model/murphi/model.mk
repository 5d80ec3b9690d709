# -----------------------------------------------------------------------------
# model.mk : make model, the Murphi protocol models
# -----------------------------------------------------------------------------
# Runs outside CI and installs nothing. Needs rumur, a C compiler and python3.

MODEL_SOURCE   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD    ?= $(abspath $(MODEL_SOURCE)/../../build/model)
MODEL_TIME     ?= 300
MODEL_THREADS  ?= 2
MODEL_VARIANTS := $(shell python3 $(MODEL_SOURCE)/variants.py list)
MODEL_INPUTS   := $(MODEL_SOURCE)/messages.m \
                  $(MODEL_SOURCE)/pipeline.m \
                  $(MODEL_SOURCE)/variants.py \
                  $(MODEL_SOURCE)/check_model.sh

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc not found"; exit 1; }
	@command -v python3 > /dev/null || { echo "model: python3 not found"; exit 1; }

# Variants run one after another, each on MODEL_THREADS threads
model: model-tools $(MODEL_INPUTS)
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	@test -n "$(MODEL_VARIANTS)" || { echo "model: no variants listed"; exit 1; }
	@for variant in $(MODEL_VARIANTS); do \
	   MODEL_TIME=$(MODEL_TIME) MODEL_THREADS=$(MODEL_THREADS) \
	   sh $(MODEL_SOURCE)/check_model.sh $$variant $(MODEL_SOURCE) $(MODEL_BUILD) || exit 1; \
	   cat $(MODEL_BUILD)/$$variant.result >> $(MODEL_BUILD)/summary.txt || exit 1; \
	 done
	@passed=$$(grep -c '^PASS' $(MODEL_BUILD)/summary.txt); \
	 failed=$$(grep -c -v '^PASS' $(MODEL_BUILD)/summary.txt); \
	 echo "model: $$passed passed, $$failed failed"; \
	 test "$$failed" -eq 0
