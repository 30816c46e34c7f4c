# ============================================================================
# reuse_off.mk : CONTROL reuse_off testbench runs and mutants
# ============================================================================

.PHONY: reuse-off-test reuse-off-mutants

REUSE_DIR     = build/reuse_off
REUSE_TOP     = trsv_reuse_tb
REUSE_RUNS    = registers-1 strides-1 steady-2 toggle-1 toggle-2 toggle-3
REUSE_BENCH   = tb/trsv_tb_pkg.sv tb/trsv_row_driver.sv tb/trsv_sol_sink.sv tb/trsv_fabric.sv \
                tb/trsv_ring_master.sv tests/reuse_off/trsv_reuse_tb.sv
REUSE_CASES   = $(foreach case,short collide strides,$(wildcard tests/cases/$(case).*.hex))
REUSE_MUTANTS = $(basename $(notdir $(wildcard tests/reuse_off/mutants/*.patch)))

.PRECIOUS: $(REUSE_DIR)/runs/%.log

# Strides phases that stay above their bound with reuse_off at 1, because
# a returning word and merged reads still serve their rows. They are the
# listed miss reuse-off-test of signoff/pending and are printed as misses.
# A listed phase that falls to its bound fails the run.
REUSE_LISTED_FALL = 19,21

# A run is named TEST-SEED
reuse_args = +test=$(firstword $(subst -, ,$(1))) +seed=$(lastword $(subst -, ,$(1))) +listed_fall=$(REUSE_LISTED_FALL)

# ============================================================================
# Runs
# ============================================================================

reuse-off-test: $(foreach run,$(REUSE_RUNS),$(REUSE_DIR)/runs/$(run).pass)

$(REUSE_DIR)/sources.f: $(RTL_FILES) $(wildcard sim/*.v) $(REUSE_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(wildcard sim/*.v) $(REUSE_BENCH) > $@

# The log is kept whatever the outcome, because each mutant's runs are
# compared with it. A run that never started fails here.
$(REUSE_DIR)/runs/%.log: $(REUSE_DIR)/sources.f $(REUSE_CASES)
	mkdir -p $(@D)
	$(call run_top_sim,$<,$(REUSE_TOP),$(call reuse_args,$*),$@.part) || true
	grep -q '^BENCH test' $@.part || (tail -20 $@.part; false)
	mv $@.part $@

$(REUSE_DIR)/runs/%.pass: $(REUSE_DIR)/runs/%.log
	tail -1 $< | grep -qx 'BENCH PASS' || (grep -m 10 'BENCH FAIL' $<; false)
	touch $@

# ============================================================================
# Mutants
# ============================================================================

# Each patch is applied to a copy of rtl/, and every run is repeated on it.
# A check is named by the words after BENCH FAIL. The mutant is caught when
# one of its runs fails a check that the same run passes on rtl/, so that a
# failure of the design itself catches nothing. A copy that does not patch
# or build fails the target.
reuse-off-mutants: $(foreach mutant,$(REUSE_MUTANTS),$(REUSE_DIR)/mutants/$(mutant).caught)

$(REUSE_DIR)/mutants/%.caught: tests/reuse_off/mutants/%.patch $(REUSE_DIR)/sources.f \
                               $(foreach run,$(REUSE_RUNS),$(REUSE_DIR)/runs/$(run).log)
	rm -rf $(@D)/$* && mkdir -p $(@D)/$*
	cp -r rtl $(@D)/$*/rtl
	patch -s -p1 -d $(@D)/$* < $<
	sed 's|^rtl/|$(@D)/$*/rtl/|' $(REUSE_DIR)/sources.f > $(@D)/$*/sources.f
	for run in $(REUSE_RUNS); do \
		$(call run_top_sim,$(@D)/$*/sources.f,$(REUSE_TOP),+test=$${run%-*} +seed=$${run##*-} +listed_fall=$(REUSE_LISTED_FALL),$(@D)/$*/$$run.log); \
		grep -q '^BENCH test' $(@D)/$*/$$run.log || { tail -20 $(@D)/$*/$$run.log >&2; exit 1; }; \
		grep -o 'BENCH FAIL [a-z_ ]*:' $(REUSE_DIR)/runs/$$run.log | sort -u > $(@D)/$*/$$run.design; \
		grep -o 'BENCH FAIL [a-z_ ]*:' $(@D)/$*/$$run.log | sort -u > $(@D)/$*/$$run.checks; \
		comm -13 $(@D)/$*/$$run.design $(@D)/$*/$$run.checks | sed "s|^|$*: $$run: |"; \
	done > $(@D)/$*/caught.txt
	cat $(@D)/$*/caught.txt
	test -s $(@D)/$*/caught.txt || (echo "$*: not caught"; false)
	touch $@
