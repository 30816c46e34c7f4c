# ============================================================================
# Makefile : cases, unit benches, sign-off groups and the flow
# ============================================================================

SHELL := /bin/bash

.PHONY: all ci cases cases-check unit bench model signoff-early clean

all: ci

include flow/flow.mk
include scripts/dft.mk
include scripts/measure.mk
-include model/murphi/model.mk

# ============================================================================
# Test cases
# ============================================================================

CASES_DIR = build/cases

cases:
	python3 model/make_fp32_cases.py tests/cases
	python3 model/make_cases.py tests/cases

# Regenerate into a scratch folder and compare with the committed cases
cases-check:
	rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)
	python3 model/make_fp32_cases.py $(CASES_DIR)
	python3 model/make_cases.py $(CASES_DIR)
	diff -rq $(CASES_DIR) tests/cases
	python3 model/trsv_model.py $(patsubst %.cfg.hex,%,$(wildcard tests/cases/*.cfg.hex))

# ============================================================================
# Unit benches
# ============================================================================

UNIT_DIR = build/unit
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
UNIT_TOP_ring_tb = ring_tb

unit: $(UNIT_DIR)/fp32.pass $(UNIT_DIR)/trsv_tree.pass $(UNIT_DIR)/ring_tb.pass

$(UNIT_DIR)/%.pass: tests/unit/%.f $(wildcard tests/unit/*.sv) $(wildcard rtl/*.sv) $(wildcard sim/*.v)
	rm -rf $(UNIT_DIR)/$* && mkdir -p $(UNIT_DIR)/$*
	verilator $(VERILATOR_FLAGS) --top-module $(or $(UNIT_TOP_$*),tb) -f $< --Mdir $(UNIT_DIR)/$* -o sim > $(UNIT_DIR)/$*/build.log 2>&1 \
		|| (tail -20 $(UNIT_DIR)/$*/build.log; false)
	$(UNIT_DIR)/$*/sim > $(UNIT_DIR)/$*/run.log 2>&1 || (tail -20 $(UNIT_DIR)/$*/run.log; false)
	grep -q "UNIT PASS" $(UNIT_DIR)/$*/run.log || (tail -20 $(UNIT_DIR)/$*/run.log; false)
	touch $@

# ============================================================================
# Sign-off groups run in CI
# ============================================================================

bench: views
	signoff run signoff/trsv_tile.toml --only lock,design,bench,mutants,coverage -j 6

signoff-early: early

# ============================================================================
# Continuous integration
# ============================================================================

ci: cases-check unit bench ci-flow
	@echo "ci: 4 passed, 0 failed"

clean:
	rm -rf build/*
