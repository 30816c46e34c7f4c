# ============================================================================
# measure.mk : wire and slack correlation, SLVT share
# ============================================================================

.PHONY: check-correlation check-vt-share

# Routed build to measure and the folder for the results
MEASURE_BUILD ?= build/$(DESIGN_NAME)
MEASURE_DIR   ?= $(MEASURE_BUILD)/measure

# ============================================================================
# Wire values and stage slack
# ============================================================================

# Each stage of the flow writes the setup slack of every endpoint at SS,
# the final stage from the extracted parasitics.
CORRELATION_DIR    = $(MEASURE_DIR)/correlation
CORRELATION_RC     ?= $(TECH_DIR)/rc.tcl
CORRELATION_MARGIN ?= $(TECH_DIR)/margins.tcl

check-correlation: $(MEASURE_BUILD)/final/6_final.def $(MEASURE_BUILD)/final/6_final.spef
	rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR)
	cp $(MEASURE_BUILD)/place/place.endpoints.txt $(CORRELATION_DIR)/place.slack
	cp $(MEASURE_BUILD)/cts/cts.endpoints.txt $(CORRELATION_DIR)/cts.slack
	cp $(MEASURE_BUILD)/grt/grt.endpoints.txt $(CORRELATION_DIR)/grt.slack
	cp $(MEASURE_BUILD)/final/route.endpoints.txt $(CORRELATION_DIR)/final.slack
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
