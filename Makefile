# ============================================================================
# Makefile : cases, unit benches, sign-off groups and the flow
# ============================================================================

SHELL := /bin/bash

.PHONY: all ci cases cases-check unit unit-mutants bench-sim bench-verilator bench model signoff-early clean

all: ci

include flow/flow.mk
include scripts/dft.mk
include scripts/measure.mk
-include model/murphi/model.mk
include scripts/diagnose.mk
include tests/reuse_off/reuse_off.mk
include tests/repair/repair.mk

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
UNIT_TOP_ring_tb           = ring_tb
UNIT_TOP_bank_arbiter_tb   = bank_arbiter_tb
UNIT_TOP_operand_buffer_tb = operand_buffer_tb

unit: $(UNIT_DIR)/fp32.pass $(UNIT_DIR)/trsv_tree.pass $(UNIT_DIR)/ring_tb.pass $(UNIT_DIR)/bank_arbiter_tb.pass \
      $(UNIT_DIR)/operand_buffer_tb.pass

$(UNIT_DIR)/%.pass: tests/unit/%.f $(wildcard tests/unit/*.sv) $(wildcard rtl/*.sv) $(wildcard sim/*.v)
	rm -rf $(UNIT_DIR)/$* && mkdir -p $(UNIT_DIR)/$*
	verilator $(VERILATOR_FLAGS) --top-module $(or $(UNIT_TOP_$*),tb) -f $< --Mdir $(UNIT_DIR)/$* -o sim > $(UNIT_DIR)/$*/build.log 2>&1 \
		|| (tail -20 $(UNIT_DIR)/$*/build.log; false)
	$(UNIT_DIR)/$*/sim > $(UNIT_DIR)/$*/run.log 2>&1 || (tail -20 $(UNIT_DIR)/$*/run.log; false)
	grep -q "UNIT PASS" $(UNIT_DIR)/$*/run.log || (tail -20 $(UNIT_DIR)/$*/run.log; false)
	touch $@

# Each deliberate fault in tests/unit/mutants is applied to a copy of the RTL.
# A fault named BENCH_N.patch must make the bench BENCH_tb fail. A copy that
# does not patch or build fails the target.
UNIT_MUTANTS = $(basename $(notdir $(wildcard tests/unit/mutants/*.patch)))
mutant_bench = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))_tb

unit-mutants: $(foreach mutant,$(UNIT_MUTANTS),$(UNIT_DIR)/mutants/$(mutant).caught)

$(UNIT_DIR)/mutants/%.caught: tests/unit/mutants/%.patch $(wildcard tests/unit/*.f) $(wildcard tests/unit/*.sv) $(wildcard rtl/*.sv)
	rm -rf $(UNIT_DIR)/mutants/$* && mkdir -p $(UNIT_DIR)/mutants/$*
	cp -r rtl $(UNIT_DIR)/mutants/$*/rtl
	patch -s -p1 -d $(UNIT_DIR)/mutants/$* < $<
	sed 's|^rtl/|$(UNIT_DIR)/mutants/$*/rtl/|' tests/unit/$(call mutant_bench,$*).f > $(UNIT_DIR)/mutants/$*/sources.f
	verilator $(VERILATOR_FLAGS) --top-module $(or $(UNIT_TOP_$(call mutant_bench,$*)),tb) \
		-f $(UNIT_DIR)/mutants/$*/sources.f \
		--Mdir $(UNIT_DIR)/mutants/$*/obj -o sim > $(UNIT_DIR)/mutants/$*/build.log 2>&1 \
		|| (tail -20 $(UNIT_DIR)/mutants/$*/build.log; false)
	! $(UNIT_DIR)/mutants/$*/obj/sim > $(UNIT_DIR)/mutants/$*/run.log 2>&1
	! grep -q "UNIT PASS" $(UNIT_DIR)/mutants/$*/run.log
	grep -m 1 "FAIL" $(UNIT_DIR)/mutants/$*/run.log
	touch $@

# ============================================================================
# Testbench in the simulator
# ============================================================================

# The resets and ring runs start the tile from random values, three seeds
# each, and the collide and strides runs go through four states once. A run is named
# TEST-SEED, and its seed also draws the start state. The ring_joint run is the
# ring run with both resets swept across the crossing.
BENCH_SIM_DIR     = build/bench_sim
RANDOM_START_RUNS = resets-1 resets-2 resets-3 ring-1 ring-2 ring-3 ring_joint-1
FOUR_STATE_RUNS   = collide-2 strides-1
BENCH_SOURCES     = rtl/trsv_pkg.sv $(filter-out rtl/trsv_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/*.v) \
                    tb/trsv_tb_pkg.sv tb/trsv_row_driver.sv tb/trsv_sol_sink.sv tb/trsv_fabric.sv \
                    tb/trsv_ring_master.sv tb/trsv_tile_tb.sv
BENCH_CASES       = $(wildcard tests/cases/*.hex)

# Plusargs of a run, +test=TEST unless the test has its own entry
BENCH_ARGS_ring_joint = +test=ring +joint_sweep
bench_test = $(firstword $(subst -, ,$(1)))
bench_seed = $(lastword $(subst -, ,$(1)))
bench_args = $(or $(BENCH_ARGS_$(call bench_test,$(1))),+test=$(call bench_test,$(1))) +seed=$(call bench_seed,$(1))

bench-sim: $(foreach run,$(RANDOM_START_RUNS),$(BENCH_SIM_DIR)/random/$(run).pass) \
           $(foreach run,$(FOUR_STATE_RUNS),$(BENCH_SIM_DIR)/unknown/$(run).pass) \
           $(foreach run,$(filter strides-%,$(FOUR_STATE_RUNS)),$(BENCH_SIM_DIR)/unknown/$(run).figures)

$(BENCH_SIM_DIR)/sources.f: $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) > $@

$(BENCH_SIM_DIR)/random/%.pass: $(BENCH_SIM_DIR)/sources.f $(BENCH_CASES)
	mkdir -p $(@D)
	$(call run_bench_sim,$<,$(call bench_args,$*),$(@D)/$*.log,$(call bench_seed,$*))
	tail -1 $(@D)/$*.log | grep -q "BENCH PASS"
	touch $@

$(BENCH_SIM_DIR)/unknown/%.pass: $(BENCH_SIM_DIR)/sources.f $(BENCH_CASES)
	mkdir -p $(@D)
	$(call run_bench_sim,$<,$(call bench_args,$*),$(@D)/$*.log,)
	tail -1 $(@D)/$*.log | grep -q "BENCH PASS"
	touch $@

# The bench names both phases of a strides point alike. The figures file
# names each phase once, the point's first phase with reuse and its second
# with the kept words denied, as the case orders them.
$(BENCH_SIM_DIR)/unknown/%.figures: $(BENCH_SIM_DIR)/unknown/%.pass scripts/strides_figures.py
	python3 scripts/strides_figures.py $(@D)/$*.log --output $@
	cat $@

# ============================================================================
# Testbench in Verilator
# ============================================================================

# The strides run, outside the sign-off bench's twelve runs, built the way
# that bench builds the testbench
BENCH_VERILATOR_DIR = build/bench_verilator
VERILATOR_RUNS      = strides-1

bench-verilator: $(foreach run,$(VERILATOR_RUNS),$(BENCH_VERILATOR_DIR)/$(run).pass) \
                 $(foreach run,$(filter strides-%,$(VERILATOR_RUNS)),$(BENCH_VERILATOR_DIR)/$(run).figures)

$(BENCH_VERILATOR_DIR)/obj/sim: $(BENCH_SIM_DIR)/sources.f
	rm -rf $(BENCH_VERILATOR_DIR)/obj && mkdir -p $(BENCH_VERILATOR_DIR)/obj
	verilator $(VERILATOR_FLAGS) --top-module trsv_tile_tb -f $< --Mdir $(@D) -o sim \
		> $(BENCH_VERILATOR_DIR)/build.log 2>&1 || (tail -20 $(BENCH_VERILATOR_DIR)/build.log; false)

$(BENCH_VERILATOR_DIR)/%.pass: $(BENCH_VERILATOR_DIR)/obj/sim $(BENCH_CASES)
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1 || (grep -m 5 'BENCH FAIL' $(@D)/$*.log; false)
	! grep -q 'BENCH FAIL' $(@D)/$*.log
	grep -qx 'BENCH PASS' $(@D)/$*.log
	touch $@

$(BENCH_VERILATOR_DIR)/%.figures: $(BENCH_VERILATOR_DIR)/%.pass scripts/strides_figures.py
	python3 scripts/strides_figures.py $(@D)/$*.log --output $@
	cat $@

# ============================================================================
# Sign-off groups run in CI
# ============================================================================

bench: views
	signoff run signoff/trsv_tile.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES)

signoff-early: early

# ============================================================================
# Continuous integration
# ============================================================================

ci: cases-check unit unit-mutants bench-sim bench ci-flow reuse-off-test reuse-off-mutants repair-test repair-mutants
	@echo "ci: 10 passed, 0 failed"

clean:
	rm -rf build/*
