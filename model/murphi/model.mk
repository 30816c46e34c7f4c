# ============================================================================
# model.mk : protocol model checks
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODELS        := trsv_messages trsv_pipeline

MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODELS))
MODEL_LOGS      := $(addsuffix .log,$(MODEL_VERIFIERS))

.PHONY: model

model: $(MODEL_LOGS)

# ============================================================================
# Verifier sources and binaries
# ============================================================================

$(addsuffix .c,$(MODEL_VERIFIERS)): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ============================================================================
# Checks
# ============================================================================

# A log is kept only for a model that passed, so a failed or timed-out model
# runs again on the next call.
$(MODEL_LOGS): %.log: %
	rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	mv $@.run $@
	grep -E "No error found|states, .* rules fired" $@
