# ============================================================================
# repair.mk : repair testbench runs
# ============================================================================

.PHONY: repair-test repair-cases repair-mutants

REPAIR_DIR     = build/repair
REPAIR_CASES   = $(REPAIR_DIR)/cases/generated
REPAIR_BENCH   = tb/trsv_tb_pkg.sv tb/trsv_row_driver.sv tb/trsv_sol_sink.sv tb/trsv_fabric.sv \
                 tb/trsv_ring_master.sv tests/repair/trsv_repair_tb.sv tests/repair/trsv_ring_pair_tb.sv
REPAIR_TIMEOUT = 600

# A run is named TEST-LANES, and the ring run ring-EDGE, with EDGE the
# ring_clk edge after the master's release that takes the first byte
REPAIR_RUNS    = stride16-4 strides-4 stride16-2 chain-4 chain-2 band-4 band-2 reset-4 ring-4

repair_test    = $(if $(filter stride%,$(1)),stride,$(1))
repair_top     = $(if $(filter ring-%,$(1)),trsv_ring_pair_tb,trsv_repair_tb)
repair_args    = $(if $(filter ring-%,$(1)),+first_edge=$(lastword $(subst -, ,$(1))), \
                 +test=$(call repair_test,$(firstword $(subst -, ,$(1)))) \
                 $(if $(filter strides-%,$(1)),+case=repair_strides) \
                 -G LANES=$(lastword $(subst -, ,$(1))))

.PRECIOUS: $(REPAIR_DIR)/runs/%.log

# ============================================================================
# Cases
# ============================================================================

# Generated at build time and checked against the reference model again
repair-cases: $(REPAIR_CASES)

$(REPAIR_CASES): tests/repair/make_repair_cases.py $(wildcard model/*.py)
	rm -rf $(@D) && mkdir -p $(@D)
	python3 tests/repair/make_repair_cases.py $(@D)
	python3 model/trsv_model.py $(addprefix $(@D)/,repair_stride16 repair_strides repair_chain repair_band repair_reset)
	touch $@

# ============================================================================
# Runs
# ============================================================================

repair-test: $(foreach run,$(REPAIR_RUNS),$(REPAIR_DIR)/runs/$(run).pass)

$(REPAIR_DIR)/sources.f: $(RTL_FILES) $(wildcard sim/*.v) $(REPAIR_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(wildcard sim/*.v) $(REPAIR_BENCH) > $@

# The log is kept whatever the outcome. A run that never started, crashed or
# ran out of time has no last line and fails at the pass step.
$(REPAIR_DIR)/runs/%.log: $(REPAIR_DIR)/sources.f $(REPAIR_CASES)
	mkdir -p $(@D)
	timeout $(REPAIR_TIMEOUT) $(call run_top_sim,$<,$(call repair_top,$*),$(call repair_args,$*),$@.part) || true
	mv $@.part $@

# Listed misses, as RUN:CHECK. Each stands in signoff/pending under
# repair-test with its figure and cause. A run passes when the checks that
# fail are exactly its listed ones, so a listed check that starts to pass
# fails the run until the list is brought up to date.
REPAIR_LISTED  = chain-2:hop_producer_5 chain-2:hop_producer_6 chain-2:hop_producer_7 chain-2:hop_producer_8 \
                 chain-2:hop_producer_slot2_8 chain-2:hop_producer_slot3_8 chain-2:hop_descending_16

repair_listed  = $(sort $(patsubst $(1):%,%,$(filter $(1):%,$(REPAIR_LISTED))))

$(REPAIR_DIR)/runs/%.pass: $(REPAIR_DIR)/runs/%.log
	grep '^FIGURE' $< || true
	tail -1 $< | grep -q '^REPAIR \(PASS\|FAIL\)' || (tail -5 $<; echo "$*: no verdict"; false)
	failed="$$(sed -n -e 's/^FAILED \([^:]*\):.*/\1/p' -e 's/^REPAIR FAIL \(.*\)/\1/p' $< | sort -u | xargs)"; \
	listed="$(call repair_listed,$*)"; \
	for check in $$listed; do echo "LISTED MISS $$check"; done; \
	if [ "$$failed" != "$$listed" ]; then \
		grep -m 10 '^FAILED\|BENCH FAIL' $< || true; \
		echo "$*: failed checks '$$failed', listed '$$listed'"; false; \
	fi
	touch $@

# ============================================================================
# Deliberate faults
# ============================================================================

# Each fault in tests/repair/mutants is applied to a copy of the RTL. A
# fault named RUN_N.patch must make run RUN fail a check that is not listed
# for it. A copy that does not patch, or a run without a verdict, fails the
# target.
REPAIR_MUTANTS = $(basename $(notdir $(wildcard tests/repair/mutants/*.patch)))
repair_mutant  = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))

repair-mutants: $(foreach mutant,$(REPAIR_MUTANTS),$(REPAIR_DIR)/mutants/$(mutant).caught)

$(REPAIR_DIR)/mutants/%.caught: tests/repair/mutants/%.patch $(REPAIR_DIR)/sources.f $(REPAIR_CASES)
	rm -rf $(REPAIR_DIR)/mutants/$* && mkdir -p $(REPAIR_DIR)/mutants/$*
	cp -r rtl $(REPAIR_DIR)/mutants/$*/rtl
	patch -s -p1 -d $(REPAIR_DIR)/mutants/$* < $<
	sed 's|^rtl/|$(REPAIR_DIR)/mutants/$*/rtl/|' $(REPAIR_DIR)/sources.f > $(REPAIR_DIR)/mutants/$*/sources.f
	timeout $(REPAIR_TIMEOUT) $(call run_top_sim,$(REPAIR_DIR)/mutants/$*/sources.f,$(call repair_top,$(call repair_mutant,$*)),$(call repair_args,$(call repair_mutant,$*)),$(REPAIR_DIR)/mutants/$*/run.log) || true
	tail -1 $(REPAIR_DIR)/mutants/$*/run.log | grep -q '^REPAIR FAIL' || (tail -5 $(REPAIR_DIR)/mutants/$*/run.log; echo "$*: not caught"; false)
	unlisted="$$(sed -n 's/^FAILED \([^:]*\):.*/\1/p' $(REPAIR_DIR)/mutants/$*/run.log | sort -u \
		| grep -v -x -F $(foreach check,$(call repair_listed,$(call repair_mutant,$*)),-e $(check)) -e '' | xargs)"; \
	if [ -z "$$unlisted" ]; then echo "$*: only listed checks failed"; exit 1; fi; \
	echo "$*: caught by $$unlisted"
	touch $@
