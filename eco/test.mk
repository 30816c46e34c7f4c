# ============================================================================
# test.mk : revision 1.3 testbench runs
# ============================================================================

.PHONY: eco-test
.PRECIOUS: $(ECO_DIR)/test/runs/%.log

ECO_TEST_DIR   = $(ECO_DIR)/test
ECO_TEST_TOP   = trsv_reuse_tb
ECO_TEST_RUNS  = registers-1 strides-1 steady-2 toggle-1 toggle-2 toggle-3
ECO_TEST_BENCH = tb/trsv_tb_pkg.sv tb/trsv_row_driver.sv tb/trsv_sol_sink.sv tb/trsv_fabric.sv \
                 tb/trsv_ring_master.sv eco/tests/trsv_reuse_tb.sv
ECO_TEST_CASES = $(foreach case,short collide strides,$(wildcard tests/cases/$(case).*.hex))

# A run is named TEST-SEED
eco_test_args = +test=$(firstword $(subst -, ,$(1))) +seed=$(lastword $(subst -, ,$(1)))

# ============================================================================
# Runs on the patched RTL
# ============================================================================

eco-test: $(foreach run,$(ECO_TEST_RUNS),$(ECO_TEST_DIR)/runs/$(run).pass)

$(ECO_TEST_DIR)/sources.f: $(ECO_RTL_DIR)/patched $(ECO_TEST_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL_FILES) $(wildcard sim/*.v) $(ECO_TEST_BENCH) > $@

# The log is kept whatever the outcome. A run that never started fails
# here.
$(ECO_TEST_DIR)/runs/%.log: $(ECO_TEST_DIR)/sources.f $(ECO_TEST_CASES)
	mkdir -p $(@D)
	$(call run_top_sim,$<,$(ECO_TEST_TOP),$(call eco_test_args,$*),$@.part) || true
	grep -q '^BENCH test' $@.part || (tail -20 $@.part; false)
	mv $@.part $@

$(ECO_TEST_DIR)/runs/%.pass: $(ECO_TEST_DIR)/runs/%.log
	tail -1 $< | grep -qx 'BENCH PASS' || (grep -m 10 'BENCH FAIL' $<; false)
	touch $@
