# ============================================================================
# flow.mk : flow targets from synthesis to sign-off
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
CTS_DIR       = $(BUILD_DIR)/cts
GRT_DIR       = $(BUILD_DIR)/grt
ROUTE_DIR     = $(BUILD_DIR)/route
FINAL_DIR     = $(BUILD_DIR)/final

export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: tech synth floorplan place picture ci-flow flow-checks equiv equiv-final early check-floorplan views bumps handoff \
	handoff-views cts grt route final gds check-clock-gating check-clock-gating-placed cell-classes picture-routed picture-units \
	picture-layers check-clock-tree check-hold signoff signoff-timing pin-plan check-pins check-pins-placed power-groups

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

# Setup slack of every endpoint of the synthesized netlist at SS, the
# synthesis stage's figure in the stage correlation. It is written only
# when that check asks for it, to keep it out of CI.
SYNTH_SLACK = $(SYNTH_DIR)/synth.endpoints.txt

$(SYNTH_SLACK): $(SYNTH_NETLIST) flow/synth_slack.tcl flow/endpoints.tcl
	SLACK_FILE=$@.tmp openroad -exit -no_init flow/synth_slack.tcl > $(SYNTH_DIR)/synth_slack.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth_slack.log; false)
	mv $@.tmp $@
	wc -l $@

# ============================================================================
# Floorplan and placement
# ============================================================================

floorplan: $(FLOORPLAN_DIR)/2_floorplan.odb

$(FLOORPLAN_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) flow/config.mk flow/load.tcl flow/floorplan.tcl \
		flow/macros.tcl flow/macro_rules.tcl flow/pdn.tcl flow/pins.tcl flow/pin_plan.csv flow/scan_swap.tcl
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	STAGE_DIR=$(FLOORPLAN_DIR) $(call run_pnr,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	cat $(FLOORPLAN_DIR)/outline.txt

place: $(PLACE_DIR)/3_place.odb

$(PLACE_DIR)/3_place.odb: $(FLOORPLAN_DIR)/2_floorplan.odb flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/macro_ties.tcl \
		flow/spares.tcl
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) FLOORPLAN_DB=$(FLOORPLAN_DIR)/2_floorplan.odb \
		$(call run_pnr,flow/place.tcl,$(PLACE_DIR)/place.log)
	cat $(PLACE_DIR)/place.summary.txt

# ============================================================================
# Clock tree and routing
# ============================================================================

cts: $(CTS_DIR)/4_cts.odb

$(CTS_DIR)/4_cts.odb: $(PLACE_DIR)/3_place.odb flow/corners.tcl flow/cts.tcl flow/scan_chains.tcl
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	STAGE_DIR=$(CTS_DIR) PLACE_DB=$(PLACE_DIR)/3_place.odb \
		$(call run_pnr,flow/cts.tcl,$(CTS_DIR)/cts.log)
	cat $(CTS_DIR)/cts.summary.txt

grt: $(GRT_DIR)/5_1_grt.odb

$(GRT_DIR)/5_1_grt.odb: $(CTS_DIR)/4_cts.odb flow/corners.tcl flow/grt.tcl
	rm -rf $(GRT_DIR) && mkdir -p $(GRT_DIR)
	STAGE_DIR=$(GRT_DIR) CTS_DB=$(CTS_DIR)/4_cts.odb \
		$(call run_pnr,flow/grt.tcl,$(GRT_DIR)/grt.log)
	cat $(GRT_DIR)/grt.summary.txt

route: $(ROUTE_DIR)/5_2_route.odb

$(ROUTE_DIR)/5_2_route.odb: $(GRT_DIR)/5_1_grt.odb flow/corners.tcl flow/route.tcl
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	STAGE_DIR=$(ROUTE_DIR) GRT_DB=$(GRT_DIR)/5_1_grt.odb GRT_GUIDES=$(GRT_DIR)/5_1_grt.guide \
		$(call run_pnr,flow/route.tcl,$(ROUTE_DIR)/route.log)
	tail -4 $(ROUTE_DIR)/route.wire_length.txt

final: $(FINAL_DIR)/6_final.odb

$(FINAL_DIR)/6_final.odb: $(ROUTE_DIR)/5_2_route.odb flow/corners.tcl flow/finish.tcl flow/scan_chains.tcl
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	STAGE_DIR=$(FINAL_DIR) ROUTE_DB=$(ROUTE_DIR)/5_2_route.odb \
		$(call run_pnr,flow/finish.tcl,$(FINAL_DIR)/finish.log)
	cat $(FINAL_DIR)/route.summary.txt

# ============================================================================
# Views and feed points for sign-off
# ============================================================================

VIEWS_DIR = build/views

views: $(VIEWS_DIR)/views.done

$(VIEWS_DIR)/views.done: flow/macro_views.py $(TECH_DIR)/tech.mk
	rm -rf $(VIEWS_DIR)
	python3 flow/macro_views.py $(VIEWS_DIR) $(MACRO_LIBS)
	touch $@

# The feed points follow the routed straps. The file is committed, so a
# layout that moves them shows as a change in the checkout.
bumps: $(FINAL_DIR)/6_final.odb flow/bumps.py
	python3 flow/bumps.py $(FINAL_DIR)/6_final.def signoff/bumps.toml

# ============================================================================
# GDS and pictures
# ============================================================================

gds: $(FINAL_DIR)/6_final.gds

$(FINAL_DIR)/6_final.gds: $(FINAL_DIR)/6_final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(FINAL_DIR)/6_final.def -rd gds_file=$@ -rd tech_dir=$(TECH_DIR) \
		-r flow/merge_gds.py > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log; false)
	grep "^merge_gds" $(FINAL_DIR)/gds.log

# Cells coloured by the unit that their instance names give, macros
# outlined and labelled as in the floorplan
picture-units: $(FINAL_DIR)/6_final.odb flow/picture_units.py
	klayout -zz -rd def_file=$(FINAL_DIR)/6_final.def -rd tech_dir=$(TECH_DIR) -rd picture=doc/layout_units.png \
		-r flow/picture_units.py > $(FINAL_DIR)/picture_units.log 2>&1 || (tail -20 $(FINAL_DIR)/picture_units.log; false)
	tail -1 $(FINAL_DIR)/picture_units.log

picture-routed: $(FINAL_DIR)/6_final.odb
	LAYOUT_DEF=$(FINAL_DIR)/6_final.def PICTURE=doc/layout_routed.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
		|| (tail -20 $(FINAL_DIR)/picture.log; false)

# Signal wires of M1 to M7, all layers and then one panel a layer, with
# the wire length of each layer at the end of the log
picture-layers: $(FINAL_DIR)/6_final.odb flow/picture_layers.py
	klayout -zz -rd def_file=$(FINAL_DIR)/6_final.def -rd tech_dir=$(TECH_DIR) -rd picture=doc/layout_layers.png \
		-r flow/picture_layers.py > $(FINAL_DIR)/picture_layers.log 2>&1 || (tail -20 $(FINAL_DIR)/picture_layers.log; false)
	tail -8 $(FINAL_DIR)/picture_layers.log

# The picture is drawn by OpenROAD from the placed DEF.
picture: $(PLACE_DIR)/3_place.odb
	LAYOUT_DEF=$(PLACE_DIR)/3_place.def PICTURE=doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
		|| (tail -20 $(PLACE_DIR)/picture.log; false)

# ============================================================================
# Hand-off views
# ============================================================================

# Abstract, timing views at SS and FF, constraints of both modes, netlist,
# parasitics and GDS of the routed tile. The views are written from the
# SDC without its port drivers, because a driving cell would be counted
# into every arc of the timing view, and the level above brings its own.
HANDOFF_DIR    = $(BUILD_DIR)/handoff
HANDOFF_HEADER = generated by make handoff from the routed tile, do not edit
HANDOFF_RUN    = HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DB=$(FINAL_DIR)/6_final.odb FINAL_SPEF=$(FINAL_DIR)/6_final.spef

handoff: $(FINAL_DIR)/6_final.gds flow/handoff.tcl $(HANDOFF_TIMER_TCL) $(SDC_FILE) $(SHIFT_SDC_FILE)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(SDC_FILE) > $(HANDOFF_DIR)/func_views.sdc
	grep -v '^set_driving_cell' $(SHIFT_SDC_FILE) > $(HANDOFF_DIR)/shift_views.sdc
	for corner in SS FF; do \
		HANDOFF_MODE=func HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/func_views.sdc $(HANDOFF_RUN) \
		$(call run_pnr,flow/handoff.tcl,$(HANDOFF_DIR)/$$corner.log) || exit 1; \
	done
	HANDOFF_MODE=shift HANDOFF_CORNER=SS HANDOFF_SDC=$(HANDOFF_DIR)/shift_views.sdc $(HANDOFF_RUN) \
		$(call run_pnr,flow/handoff.tcl,$(HANDOFF_DIR)/shift.log)
	$(call view_header,$(HANDOFF_DIR)/trsv_tile.lef,# trsv_tile.lef : $(HANDOFF_HEADER))
	$(call view_header,$(HANDOFF_DIR)/trsv_tile.sdc,# trsv_tile.sdc : $(HANDOFF_HEADER))
	$(call view_header,$(HANDOFF_DIR)/trsv_tile_shift.sdc,# trsv_tile_shift.sdc : $(HANDOFF_HEADER))
	$(call view_header,$(HANDOFF_DIR)/trsv_tile_SS.lib,/* trsv_tile_SS.lib : $(HANDOFF_HEADER) */)
	$(call view_header,$(HANDOFF_DIR)/trsv_tile_FF.lib,/* trsv_tile_FF.lib : $(HANDOFF_HEADER) */)
	cp $(FINAL_DIR)/6_final.gds  $(HANDOFF_DIR)/trsv_tile.gds
	cp $(FINAL_DIR)/6_final.v    $(HANDOFF_DIR)/trsv_tile.v
	cp $(FINAL_DIR)/6_final.spef $(HANDOFF_DIR)/trsv_tile.spef
	ls -l $(HANDOFF_DIR)

# The abstract, timing views and constraints are committed in views/, and
# sign-off compares each rebuild with them. This copies a new set there
# after a release run.
HANDOFF_VIEWS = trsv_tile.lef trsv_tile_SS.lib trsv_tile_FF.lib trsv_tile.sdc trsv_tile_shift.sdc

handoff-views:
	for view in $(HANDOFF_VIEWS); do \
		test -s $(HANDOFF_DIR)/$$view || { echo "handoff-views: $(HANDOFF_DIR)/$$view missing, run make handoff"; exit 1; }; \
	done
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) views/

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

# The final netlist against the RTL, beside sign-off's register comparison
equiv-final: $(FINAL_DIR)/6_final.odb
	$(call run_equiv,$(SYNTH_DIR)/sources.f,$(FINAL_DIR)/6_final.v,$(BUILD_DIR)/equiv_final,$(SYNTH_DIR)/stages)

SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
# Sign-off writes its reports under build/signoff/NAME, NAME the file's
SIGNOFF_NAME    = $(basename $(notdir $(SIGNOFF_CONFIG)))

early: $(PLACE_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def

check-floorplan: $(PLACE_DIR)/3_place.odb
	mkdir -p $(CHECK_DIR)
	PLACED_DEF=$(PLACE_DIR)/3_place.def FLOORPLAN_DEF=$(FLOORPLAN_DIR)/2_floorplan.def \
		openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan.log 2>&1 \
		|| (cat $(CHECK_DIR)/check_floorplan.log; false)
	tail -3 $(CHECK_DIR)/check_floorplan.log

# Register bits behind a clock gate. The check must also fail once the
# reason of one ungated group is taken out of the list.
GATING_NETLIST ?= $(FINAL_DIR)/6_final.v
GATING_REPORT  ?= $(FINAL_DIR)/clock_gating.txt
GATING_REASONS  = scripts/ungated_registers.txt

check-clock-gating:
	test -s $(GATING_NETLIST)
	python3 scripts/clock_gating.py $(GATING_NETLIST) --reasons $(GATING_REASONS) --min-share 50 \
		> $(GATING_REPORT) || (grep FAIL $(GATING_REPORT); false)
	grep -v '^u_csr' $(GATING_REASONS) > $(GATING_REPORT).bad_reasons
	! python3 scripts/clock_gating.py $(GATING_NETLIST) --reasons $(GATING_REPORT).bad_reasons > $(GATING_REPORT).bad
	grep -q 'FAIL u_csr' $(GATING_REPORT).bad
	sed -n 2,4p $(GATING_REPORT)

check-clock-gating-placed: $(PLACE_DIR)/3_place.odb
	$(MAKE) check-clock-gating GATING_NETLIST=$(PLACE_DIR)/3_place.v GATING_REPORT=$(CHECK_DIR)/clock_gating.txt

# Cells by class of the synthesized and the final netlist
cell-classes: $(FINAL_DIR)/6_final.odb
	python3 scripts/cell_classes.py $(SYNTH_NETLIST) --label synthesis > $(FINAL_DIR)/cell_classes.txt
	python3 scripts/cell_classes.py $(FINAL_DIR)/6_final.v --label final >> $(FINAL_DIR)/cell_classes.txt
	cat $(FINAL_DIR)/cell_classes.txt

# Sign-off power at the workload by cell class and group, from the table
# that the last sign-off run wrote. A table without one register's row
# must stop the script.
POWER_TABLE ?= build/signoff/$(SIGNOFF_NAME)/power/instances.tsv
POWER_LIMITS = signoff/$(DESIGN_NAME).limits.toml
power-groups: $(FINAL_DIR)/6_final.odb
	test -s $(POWER_TABLE)
	python3 scripts/power_groups.py $(POWER_TABLE) $(FINAL_DIR)/6_final.v --limits $(POWER_LIMITS) \
		> $(FINAL_DIR)/power_groups.txt
	awk -F'\t' '!dropped && $$2 ~ /^SDF/ {dropped = 1; next} {print}' $(POWER_TABLE) > $(FINAL_DIR)/power_groups.bad.tsv
	! python3 scripts/power_groups.py $(FINAL_DIR)/power_groups.bad.tsv $(FINAL_DIR)/6_final.v \
		--limits $(POWER_LIMITS) > $(FINAL_DIR)/power_groups.bad.txt 2>&1
	grep -q 'not in' $(FINAL_DIR)/power_groups.bad.txt
	rm -f $(FINAL_DIR)/power_groups.bad.tsv
	cat $(FINAL_DIR)/power_groups.txt

# ============================================================================
# Pin plan
# ============================================================================

# The plan is committed and frozen from release 1.2 on. This target writes
# it again from its generator; check-pins fails while the two differ.
pin-plan:
	tclsh flow/make_pin_plan.tcl flow/pin_plan.csv

# Every pin of a layout at the layer, side, offset and size of the plan
PINS_DIR = $(BUILD_DIR)/pins

define run_check_pins
	mkdir -p $(PINS_DIR)
	tclsh flow/make_pin_plan.tcl $(PINS_DIR)/pin_plan.csv
	diff -q $(PINS_DIR)/pin_plan.csv flow/pin_plan.csv \
		|| (echo "check-pins: flow/pin_plan.csv differs from what flow/make_pin_plan.tcl writes"; false)
	LAYOUT_DEF=$(1) openroad -exit -no_init scripts/check_pins.tcl > $(2) 2>&1 || (tail -22 $(2); false)
	tail -2 $(2)
	grep -q '^check_pins: PASS' $(2)
endef

check-pins: $(FINAL_DIR)/6_final.odb flow/pin_plan.csv scripts/check_pins.tcl
	$(call run_check_pins,$(FINAL_DIR)/6_final.def,$(PINS_DIR)/check_pins_final.log)

check-pins-placed: $(PLACE_DIR)/3_place.odb flow/pin_plan.csv scripts/check_pins.tcl
	$(call run_check_pins,$(PLACE_DIR)/3_place.def,$(PINS_DIR)/check_pins_placed.log)

ci-flow: flow-checks equiv early check-floorplan check-clock-gating-placed check-pins-placed

# ============================================================================
# Sign-off
# ============================================================================

check-clock-tree: $(FINAL_DIR)/6_final.odb
	LAYOUT_DEF=$(FINAL_DIR)/6_final.def SPEF_FILE=$(FINAL_DIR)/6_final.spef \
		openroad -exit -no_init scripts/check_clock_tree.tcl > $(FINAL_DIR)/check_clock_tree.log 2>&1 \
		|| (tail -8 $(FINAL_DIR)/check_clock_tree.log; false)
	tail -6 $(FINAL_DIR)/check_clock_tree.log

# Hold at FF between registers and into the macros, ports left out. The
# limit is the margin that a flat top needs inside the tile.
check-hold: $(FINAL_DIR)/6_final.odb
	LAYOUT_DEF=$(FINAL_DIR)/6_final.def SPEF_FILE=$(FINAL_DIR)/6_final.spef \
		openroad -exit -no_init scripts/check_hold.tcl > $(FINAL_DIR)/check_hold.log 2>&1 \
		|| (tail -3 $(FINAL_DIR)/check_hold.log; false)
	tail -2 $(FINAL_DIR)/check_hold.log

# Timing groups alone, between layouts
signoff-timing: gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks -j $(SIGNOFF_JOBS) \
		--out $(BUILD_DIR)/so_timing

# From a clean tree to GDS, then the full sign-off and the project's own
# scripts, the simulations on the final netlist. Every step runs, and the
# target fails if any of them failed.
SIGNOFF_SCRIPTS = equiv-final check-clock-tree check-hold check-clock-gating cell-classes check-correlation check-vt-share \
	check-views check-pins scan-shift scan-shift-fault reset-sim power-groups
FINAL_NETLIST   = DFT_STAGE=$(FINAL_DIR)/6_final.odb DFT_NETLIST=$(FINAL_DIR)/6_final.v \
	DFT_CHAINS=$(FINAL_DIR)/scan_chains.txt

# The sign-off command stands on a line of its own, because make runs every
# line that holds $(MAKE) even under -n.
SIGNOFF_FAILED = $(BUILD_DIR)/signoff.failed

signoff:
	rm -rf $(BUILD_DIR) $(TECH_DIR)
	$(MAKE) gds views bumps handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || echo signoff >> $(SIGNOFF_FAILED)
	for target in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) $$target $(FINAL_NETLIST) || echo $$target >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(cat $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "make signoff: every step passed"
