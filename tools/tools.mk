# ============================================================================
# tools.mk : command lines of the synthesis, layout and check tools
# ============================================================================

# ============================================================================
# Versions
# ============================================================================

.PHONY: tool-check

# Each tool must be present; the versions go to the log for the record.
tool-check:
	gatesyn --version
	laypnr --version
	eqcheck --version
	poppy --version

# ============================================================================
# Synthesis
# ============================================================================

# $(1) sources list, $(2) SDC, $(3) output folder
run_synth = gatesyn tools/synth.tcl $(1) $(2) $(TECH_DIR) $(3) $(NUM_CORES) \
	> $(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; false)

# ============================================================================
# Layout
# ============================================================================

# $(1) stage script, $(2) log
run_pnr = laypnr -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# Timer settings that flow/handoff.tcl sources in every hand-off session
export HANDOFF_TIMER_TCL = tools/handoff_timer.tcl

# laypnr stamps the first line of every file it writes with its own name
# and build. A hand-off view gets the project's header line in its place,
# so that it names no tool and a rebuild by another build compares equal.
# The stamp must be there, or the view came from something else.
# $(1) file, $(2) header line
view_header = head -1 $(1) | grep -q 'generated-by: laypnr' \
	&& sed -i -e '1i\$(2)' -e '1d' $(1) \
	|| (echo "view_header: no laypnr stamp in $(1)"; false)

# ============================================================================
# Simulation
# ============================================================================

# Gate-level runs take the kit's cell models without their specify blocks,
# so cells have no delay and no timing checks. The run starts with every
# register unknown.
# $(1) sources list, $(2) top module, $(3) log
run_sim = poppy sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
	> $(3) 2>&1 || (tail -30 $(3); false)

# The testbench in the simulator, four-state from unknown values. With a
# seed in $(4) the tile alone runs two-state from random values drawn from
# that seed.
# $(1) sources list, $(2) plusargs, $(3) log, $(4) start seed or empty
run_bench_sim = poppy sim -f $(1) --top trsv_tile_tb --timescale 1ns/1ps --threads 1 \
	$(if $(4),--two-state=random:$(4) --two-state-module trsv_tile) $(2) \
	> $(3) 2>&1 || (grep -m 5 'BENCH FAIL' $(3); false)

# A testbench with a top of its own, four-state from unknown values. The
# exit status is the simulator's, and the caller judges the log.
# $(1) sources list, $(2) top module, $(3) plusargs, $(4) log
run_top_sim = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads 4 \
	$(3) > $(4) 2>&1

# ============================================================================
# Equivalence
# ============================================================================

# The reference is the RTL without the scan outputs, which the check leaves
# out of the netlist too. eqcheck refuses inputs in its working folder and
# paths through links, so it runs in the real folder with inputs below it.
# $(1) sources list, $(2) netlist, $(3) work folder, $(4) synthesis stages,
# $(5) optional job line
define run_equiv
	rm -rf $(3) && mkdir -p $(3)/in
	@echo "reference and job for the equivalence check in $(3)"
	@gatesyn ref --top $(DESIGN_NAME) --remove-port scan_out \
		$(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		-f $(1) -o $(3)/in/reference.v > $(3)/reference.log 2>&1 \
		|| (tail -20 $(3)/reference.log; false)
	tclsh tools/remove_ports.tcl $(2) $(3)/in/netlist.v scan_out
	cp -r $(4) $(3)/in/stages
	@sed -e 's|@WORK@|in|g' -e 's|@TOP@|$(DESIGN_NAME)|g' -e 's|@TAP@|$(TAP_CELL)|' \
		-e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
		-e 's|@THREADS@|$(NUM_CORES)|' tools/eqcheck_job.yaml > $(3)/job.yaml
	$(if $(5),echo '$(5)' >> $(3)/job.yaml)
	cd "$$(realpath $(3))" && eqcheck --config job.yaml > eqcheck.log 2>&1 \
		|| (tail -30 eqcheck.log; false)
	tail -5 $(3)/eqcheck.log
endef

empty :=
space := $(empty) $(empty)
comma := ,
