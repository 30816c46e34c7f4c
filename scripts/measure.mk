# ============================================================================
# measure.mk : correlation, SLVT share, view timing, rtl points
# ============================================================================

.PHONY: check-correlation check-vt-share check-views rtl-points

# Routed build to measure and the folder for the results
MEASURE_BUILD ?= build/$(DESIGN_NAME)
MEASURE_DIR   ?= $(MEASURE_BUILD)/measure

# ============================================================================
# Wire values and stage slack
# ============================================================================

# Each stage of the flow writes the setup slack of every endpoint at SS,
# the route stage from the extracted parasitics. Synthesis gets its own
# from OpenROAD on demand. The route stage is held to sign-off's own
# extraction, read from the endpoint slacks of the functional mode at SS
# that a sign-off run with the slack check writes. That run must be newer
# than the routed DEF, or it judged another layout.
CORRELATION_DIR         = $(MEASURE_DIR)/correlation
CORRELATION_RC         ?= $(TECH_DIR)/rc.tcl
CORRELATION_MARGIN     ?= $(TECH_DIR)/margins.tcl
CORRELATION_SYNTH      ?= $(MEASURE_BUILD)/synth/synth.endpoints.txt
SIGNOFF_SLACK_OUT      ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_SLACK_FACTS     = $(SIGNOFF_SLACK_OUT)/timing/func/SS/sta.tsv

check-correlation: $(MEASURE_BUILD)/final/6_final.def $(MEASURE_BUILD)/final/6_final.spef $(CORRELATION_SYNTH)
	rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR)
	cp $(CORRELATION_SYNTH) $(CORRELATION_DIR)/synth.slack
	cp $(MEASURE_BUILD)/place/place.endpoints.txt $(CORRELATION_DIR)/place.slack
	cp $(MEASURE_BUILD)/cts/cts.endpoints.txt $(CORRELATION_DIR)/cts.slack
	cp $(MEASURE_BUILD)/grt/grt.endpoints.txt $(CORRELATION_DIR)/grt.slack
	cp $(MEASURE_BUILD)/final/route.endpoints.txt $(CORRELATION_DIR)/route.slack
	test -s $(SIGNOFF_SLACK_FACTS) && test $(SIGNOFF_SLACK_FACTS) -nt $(MEASURE_BUILD)/final/6_final.def \
		&& awk -F'\t' '$$1 == "slack" && $$2 == "max" {printf "%.3f %s\n", $$5 * 1000, $$6}' $(SIGNOFF_SLACK_FACTS) \
		> $(CORRELATION_DIR)/signoff.slack \
		|| echo "check-correlation: no sign-off slack newer than the routed DEF in $(SIGNOFF_SLACK_FACTS)"
	LAYOUT_BUILD_DIR=$(MEASURE_BUILD) SLACK_DIR=$(CORRELATION_DIR) RC_FILE=$(CORRELATION_RC) \
		MARGINS_FILE=$(CORRELATION_MARGIN) \
		openroad -exit -no_init scripts/check_correlation.tcl > $(CORRELATION_DIR)/check_correlation.log 2>&1 \
		|| (sed -n '/^Nets longer/,$$p' $(CORRELATION_DIR)/check_correlation.log; false)
	sed -n '/^Nets longer/,$$p' $(CORRELATION_DIR)/check_correlation.log

# ============================================================================
# SLVT share
# ============================================================================

MEASURE_NETLIST ?= $(MEASURE_BUILD)/final/6_final.v

check-vt-share:
	mkdir -p $(MEASURE_DIR)
	NETLIST=$(MEASURE_NETLIST) tclsh scripts/check_vt_share.tcl > $(MEASURE_DIR)/check_vt_share.log 2>&1 \
		|| (cat $(MEASURE_DIR)/check_vt_share.log; false)
	cat $(MEASURE_DIR)/check_vt_share.log

# ============================================================================
# Hand-off views against the routed tile
# ============================================================================

# Each corner takes two sessions: the routed tile flat, then its timing
# view in a wrapper with the same port budgets. The views must exist
# (make handoff); a missing one fails the check. The budgets count from a
# functional register that the script chooses by its stated rule, or from
# the pins in VIEW_REFERENCE (clock and pin pairs, core_clk NAME/CLK), which
# must be functional registers too.
VIEWS_CHECK_DIR   = $(MEASURE_DIR)/views
VIEW_DIR          ?= $(MEASURE_BUILD)/handoff
VIEW_TOLERANCE_PS ?= 5
VIEW_REFERENCE    ?=
VIEWS_CHECK_RUN   = CHECK_DIR=$(VIEWS_CHECK_DIR) TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
	LAYOUT_DEF=$(MEASURE_BUILD)/final/6_final.def SPEF_FILE=$(MEASURE_BUILD)/final/6_final.spef \
	VIEW_LEF=$(VIEW_DIR)/trsv_tile.lef REFERENCE_PINS='$(VIEW_REFERENCE)'

check-views: $(MEASURE_BUILD)/final/6_final.def $(MEASURE_BUILD)/final/6_final.spef
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	failed=0; \
	for corner in SS FF; do \
		CHECK_SIDE=tile CHECK_CORNER=$$corner $(VIEWS_CHECK_RUN) \
			openroad -exit -no_init scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/tile_$$corner.log 2>&1 \
			|| { tail -5 $(VIEWS_CHECK_DIR)/tile_$$corner.log; failed=1; continue; }; \
		grep -E '^(core_clk|ring_clk) ' $(VIEWS_CHECK_DIR)/tile_$$corner.log; \
		CHECK_SIDE=view CHECK_CORNER=$$corner VIEW_LIB=$(VIEW_DIR)/trsv_tile_$$corner.lib $(VIEWS_CHECK_RUN) \
			openroad -exit -no_init scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/view_$$corner.log 2>&1 \
			|| failed=1; \
		sed -n '/^group /,$$p' $(VIEWS_CHECK_DIR)/view_$$corner.log; \
		grep -q "^check_views: $$corner PASS" $(VIEWS_CHECK_DIR)/view_$$corner.log || failed=1; \
		grep -q "^check_views:" $(VIEWS_CHECK_DIR)/view_$$corner.log || tail -5 $(VIEWS_CHECK_DIR)/view_$$corner.log; \
	done; \
	exit $$failed

# ============================================================================
# Compare points of sign-off's rtl item left to its random runs
# ============================================================================

# By unit and register or macro input group, from the points.txt of the rtl
# folder of a sign-off run's out folder (RTL_POINTS_OUT). The same list
# with one line that does not parse must stop the script.
RTL_POINTS_OUT ?= build/signoff/$(SIGNOFF_NAME)
RTL_POINTS_BAD  = $(MEASURE_DIR)/rtl_points_bad

rtl-points:
	mkdir -p $(MEASURE_DIR)
	python3 scripts/rtl_points.py $(RTL_POINTS_OUT) > $(MEASURE_DIR)/rtl_points.txt
	rm -rf $(RTL_POINTS_BAD) && mkdir -p $(RTL_POINTS_BAD)/rtl
	{ cat $(RTL_POINTS_OUT)/rtl/points.txt; echo 'undecided registers'; } > $(RTL_POINTS_BAD)/rtl/points.txt
	! python3 scripts/rtl_points.py $(RTL_POINTS_BAD) > $(RTL_POINTS_BAD)/run.log 2>&1
	grep -q 'line not understood' $(RTL_POINTS_BAD)/run.log
	cat $(MEASURE_DIR)/rtl_points.txt

# ============================================================================
# Strides at two lanes
# ============================================================================

.PHONY: strides-two-lanes

# The strides run of the testbench with the tile built at LANES = 2. Each
# phase is given as a share of the two-lane peak, with reuse and with the
# kept words denied, from its nonzeros and cycles in the log.
TWO_LANES_DIR = build/two_lanes

strides-two-lanes: $(BENCH_SOURCES) scripts/two_lanes_tb.sv scripts/two_lanes_figures.py $(BENCH_CASES)
	rm -rf $(TWO_LANES_DIR) && mkdir -p $(TWO_LANES_DIR)
	printf '%s\n' $(BENCH_SOURCES) scripts/two_lanes_tb.sv > $(TWO_LANES_DIR)/sources.f
	$(call run_top_sim,$(TWO_LANES_DIR)/sources.f,two_lanes_tb,+test=strides +seed=1,$(TWO_LANES_DIR)/strides.log) \
		|| (grep -m 5 'BENCH FAIL' $(TWO_LANES_DIR)/strides.log; false)
	tail -1 $(TWO_LANES_DIR)/strides.log | grep -qx 'BENCH PASS'
	python3 scripts/two_lanes_figures.py $(TWO_LANES_DIR)/strides.log --output $(TWO_LANES_DIR)/strides.figures
	cat $(TWO_LANES_DIR)/strides.figures
