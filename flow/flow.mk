# ============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ============================================================================

include flow/config.mk
include tools/tools.mk

export BUILD_DIR ?= build/$(DESIGN_NAME)
export TECH_DIR  ?= build/tech
export FLOW_DIR  := flow

SYNTH_DIR     = $(BUILD_DIR)/synth
FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
PLACE_DIR     = $(BUILD_DIR)/place
CHECK_DIR     = $(BUILD_DIR)/checks

export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: tech synth floorplan place picture ci-flow flow-checks equiv early check-floorplan

# ============================================================================
# Technology setup
# ============================================================================

tech: $(TECH_DIR)/tech.tcl

# tech.mk is read by make itself, which starts again once it is written.
$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk &: flow/tech/make_tech.tcl
	tclsh flow/tech/make_tech.tcl $(TECH_DIR)

-include $(TECH_DIR)/tech.mk

# ============================================================================
# Synthesis
# ============================================================================

# The sources are copied first, so that the netlist and the equivalence
# reference come from the same text.
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(TECH_DIR)/tech.tcl
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	printf '$(SYNTH_DIR)/rtl/%s\n' $(notdir $(RTL_FILES)) > $(SYNTH_DIR)/sources.f
	$(call run_synth,$(SYNTH_DIR)/sources.f,$(SDC_FILE),$(SYNTH_DIR))
	cat $(SYNTH_DIR)/unit_counts.txt

# ============================================================================
# Floorplan and placement
# ============================================================================

floorplan: $(FLOORPLAN_DIR)/2_floorplan.odb

$(FLOORPLAN_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) flow/config.mk flow/load.tcl flow/floorplan.tcl \
		flow/macros.tcl flow/macro_rules.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	STAGE_DIR=$(FLOORPLAN_DIR) $(call run_pnr,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	cat $(FLOORPLAN_DIR)/outline.txt

place: $(PLACE_DIR)/3_place.odb

$(PLACE_DIR)/3_place.odb: $(FLOORPLAN_DIR)/2_floorplan.odb flow/load.tcl flow/place.tcl flow/scan_stitch.tcl
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) FLOORPLAN_DB=$(FLOORPLAN_DIR)/2_floorplan.odb \
		$(call run_pnr,flow/place.tcl,$(PLACE_DIR)/place.log)
	cat $(PLACE_DIR)/place.summary.txt

# The picture is drawn by OpenROAD from the placed DEF.
picture: $(PLACE_DIR)/3_place.odb
	LAYOUT_DEF=$(PLACE_DIR)/3_place.def PICTURE=doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
		|| (tail -20 $(PLACE_DIR)/picture.log; false)

# ============================================================================
# Checks
# ============================================================================

# Constraints, macros and supplies of the placed design
flow-checks: $(PLACE_DIR)/3_place.odb
	rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	STAGE_DIR=$(CHECK_DIR) PLACE_DB=$(PLACE_DIR)/3_place.odb MODE_SDC=$(SDC_FILE) \
		$(call run_pnr,flow/checks.tcl,$(CHECK_DIR)/func.log)
	STAGE_DIR=$(CHECK_DIR) PLACE_DB=$(PLACE_DIR)/3_place.odb MODE_SDC=$(SHIFT_SDC_FILE) \
		$(call run_pnr,flow/checks.tcl,$(CHECK_DIR)/shift.log)

EQUIV_LIBS = $(LIB_FILES_SS) $(MACRO_LIBS)

equiv: $(PLACE_DIR)/3_place.odb
	$(call run_equiv,$(SYNTH_DIR)/sources.f,$(PLACE_DIR)/3_place.v,$(BUILD_DIR)/equiv,$(SYNTH_DIR)/stages)

SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml

early: $(PLACE_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def

check-floorplan: $(PLACE_DIR)/3_place.odb
	mkdir -p $(CHECK_DIR)
	PLACED_DEF=$(PLACE_DIR)/3_place.def FLOORPLAN_DEF=$(FLOORPLAN_DIR)/2_floorplan.def \
		openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan.log 2>&1 \
		|| (cat $(CHECK_DIR)/check_floorplan.log; false)
	tail -3 $(CHECK_DIR)/check_floorplan.log

ci-flow: flow-checks equiv early check-floorplan
