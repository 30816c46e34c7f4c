# ============================================================================
# test.mk : revision 1.3 testbench runs and its mutants
# ============================================================================

.PHONY: eco-test eco-mutants
.PRECIOUS: $(ECO_DIR)/test/runs/%.log

ECO_TEST_DIR   = $(ECO_DIR)/test
ECO_TEST_TOP   = trsv_reuse_tb
ECO_TEST_RUNS  = registers-1 strides-1 steady-2 toggle-1 toggle-2 toggle-3
ECO_TEST_BENCH = tb/trsv_tb_pkg.sv tb/trsv_row_driver.sv tb/trsv_sol_sink.sv tb/trsv_fabric.sv \
                 tb/trsv_ring_master.sv eco/tests/trsv_reuse_tb.sv
ECO_TEST_CASES = $(foreach case,short collide strides,$(wildcard tests/cases/$(case).*.hex))
ECO_MUTANTS    = $(basename $(notdir $(wildcard eco/mutants/*.patch)))

# Strides phases that stay above their bound with reuse_off at 1, because
# a returning word and merged reads still serve their rows. They are the
# listed miss eco-test of signoff/pending, printed as misses, and a listed
# phase that falls to its bound fails the run.
ECO_LISTED_FALL = 19,21

# A run is named TEST-SEED
eco_test_args = +test=$(firstword $(subst -, ,$(1))) +seed=$(lastword $(subst -, ,$(1))) +listed_fall=$(ECO_LISTED_FALL)

# ============================================================================
# Runs on the patched RTL
# ============================================================================

eco-test: $(foreach run,$(ECO_TEST_RUNS),$(ECO_TEST_DIR)/runs/$(run).pass)

$(ECO_TEST_DIR)/sources.f: $(ECO_RTL_DIR)/patched $(ECO_TEST_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL_FILES) $(wildcard sim/*.v) $(ECO_TEST_BENCH) > $@

# The log is kept whatever the outcome, because each mutant's runs are
# compared with it. A run that never started fails here.
$(ECO_TEST_DIR)/runs/%.log: $(ECO_TEST_DIR)/sources.f $(ECO_TEST_CASES)
	mkdir -p $(@D)
	$(call run_top_sim,$<,$(ECO_TEST_TOP),$(call eco_test_args,$*),$@.part) || true
	grep -q '^BENCH test' $@.part || (tail -20 $@.part; false)
	mv $@.part $@

$(ECO_TEST_DIR)/runs/%.pass: $(ECO_TEST_DIR)/runs/%.log
	tail -1 $< | grep -qx 'BENCH PASS' || (grep -m 10 'BENCH FAIL' $<; false)
	touch $@

# ============================================================================
# Mutants
# ============================================================================

# Each patch of eco/mutants is applied to a copy of the patched RTL, and
# every run is repeated on it. A failing check is named by the word after
# BENCH FAIL. The mutant is caught when one of its runs fails a check that
# the same run does not fail on the patched RTL, so that a failure of the
# patched RTL itself catches nothing. A copy that does not patch or build
# fails the target.
eco-mutants: $(foreach mutant,$(ECO_MUTANTS),$(ECO_TEST_DIR)/mutants/$(mutant).caught)

$(ECO_TEST_DIR)/mutants/%.caught: eco/mutants/%.patch $(ECO_TEST_DIR)/sources.f \
                                  $(foreach run,$(ECO_TEST_RUNS),$(ECO_TEST_DIR)/runs/$(run).log)
	rm -rf $(@D)/$* && mkdir -p $(@D)/$*
	cp -r $(ECO_RTL_DIR) $(@D)/$*/rtl
	patch -s -p1 -d $(@D)/$* < $<
	sed 's|^$(ECO_RTL_DIR)/|$(@D)/$*/rtl/|' $(ECO_TEST_DIR)/sources.f > $(@D)/$*/sources.f
	for run in $(ECO_TEST_RUNS); do \
		$(call run_top_sim,$(@D)/$*/sources.f,$(ECO_TEST_TOP),+test=$${run%-*} +seed=$${run##*-} +listed_fall=$(ECO_LISTED_FALL),$(@D)/$*/$$run.log); \
		grep -q '^BENCH test' $(@D)/$*/$$run.log || { tail -20 $(@D)/$*/$$run.log >&2; exit 1; }; \
		grep -o 'BENCH FAIL [a-z_ ]*:' $(ECO_TEST_DIR)/runs/$$run.log | sort -u > $(@D)/$*/$$run.patched; \
		grep -o 'BENCH FAIL [a-z_ ]*:' $(@D)/$*/$$run.log | sort -u > $(@D)/$*/$$run.checks; \
		comm -13 $(@D)/$*/$$run.patched $(@D)/$*/$$run.checks | sed "s|^|$*: $$run: |"; \
	done > $(@D)/$*/caught.txt
	cat $(@D)/$*/caught.txt
	test -s $(@D)/$*/caught.txt || (echo "$*: not caught"; false)
	touch $@
