# ============================================================================
# eco.mk : revision 1.3, a metal-only change of release 1.2
# ============================================================================

.PHONY: eco-count eco-picture eco-rtl eco-synth eco-edit eco-route eco-final eco-gds eco-equiv eco-handoff eco-except check-eco-except check-eco-masks eco-handoff-views eco-bench eco-stage-slacks eco-build

ECO_DIR       = build/$(DESIGN_NAME)_eco
ECO_RTL_DIR   = $(ECO_DIR)/rtl
ECO_PATCH     = eco/reuse_off.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))

# ============================================================================
# Patched RTL
# ============================================================================

# The frozen RTL is copied and patched, so that rtl/ stays that of release
# 1.2 and rebuilds its layout unchanged.
eco-rtl: $(ECO_RTL_DIR)/patched

$(ECO_RTL_DIR)/patched: $(RTL_FILES) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	patch -s -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

-include eco/test.mk

# ============================================================================
# Comparison netlist
# ============================================================================

# The patched RTL is synthesized only to give the netlist that equivalence
# compares the changed layout with. It is never placed.
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_RTL_DIR)/patched $(SDC_FILE) tools/synth.tcl $(TECH_DIR)/tech.tcl
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/sources.f
	$(call run_synth,$(ECO_SYNTH_DIR)/sources.f,$(SDC_FILE),$(ECO_SYNTH_DIR))
	cat $(ECO_SYNTH_DIR)/unit_counts.txt

# ============================================================================
# Change on the routed database of release 1.2
# ============================================================================

# The base layout comes from the flow's own stages in build/trsv_tile, so
# make rebuilds release 1.2 before it changes it. Each stage keeps its
# database, and the edit, the routing of the touched nets and the final
# stage run again only when their inputs change.
BASE_FINAL_DIR  = $(FINAL_DIR)
ECO_EDIT_DIR    = $(ECO_DIR)/edit
ECO_ROUTE_DIR   = $(ECO_DIR)/route
ECO_FINAL_DIR   = $(ECO_DIR)/final

eco-edit: $(ECO_EDIT_DIR)/eco_edit.def

$(ECO_EDIT_DIR)/eco_edit.def: $(BASE_FINAL_DIR)/6_final.odb eco/edit.tcl flow/corners.tcl
	rm -rf $(ECO_EDIT_DIR) && mkdir -p $(ECO_EDIT_DIR)
	STAGE_DIR=$(ECO_EDIT_DIR) BASE_DB=$(BASE_FINAL_DIR)/6_final.odb BASE_SPEF=$(BASE_FINAL_DIR)/6_final.spef \
		$(call run_pnr,eco/edit.tcl,$(ECO_EDIT_DIR)/edit.log)
	grep '^eco:' $(ECO_EDIT_DIR)/edit.log

eco-route: $(ECO_ROUTE_DIR)/eco_route.def

$(ECO_ROUTE_DIR)/eco_route.def: $(ECO_EDIT_DIR)/eco_edit.def eco/route.tcl
	rm -rf $(ECO_ROUTE_DIR) && mkdir -p $(ECO_ROUTE_DIR)
	STAGE_DIR=$(ECO_ROUTE_DIR) EDIT_DEF=$(ECO_EDIT_DIR)/eco_edit.def TOUCHED_NETS=$(ECO_EDIT_DIR)/touched_nets.txt \
		$(call run_pnr,eco/route.tcl,$(ECO_ROUTE_DIR)/route.log)
	grep -E 'nets held|Number of violations' $(ECO_ROUTE_DIR)/route.log | tail -2

eco-final: $(ECO_FINAL_DIR)/6_final.odb

$(ECO_FINAL_DIR)/6_final.odb: $(ECO_ROUTE_DIR)/eco_route.def eco/route_wires.py eco/finish.tcl flow/corners.tcl
	rm -rf $(ECO_FINAL_DIR) && mkdir -p $(ECO_FINAL_DIR)
	python3 eco/route_wires.py $(ECO_ROUTE_DIR)/eco_route.def $(ECO_EDIT_DIR)/touched_nets.txt \
		$(ECO_FINAL_DIR)/route_wires.txt
	STAGE_DIR=$(ECO_FINAL_DIR) EDIT_DB=$(ECO_EDIT_DIR)/eco_edit.odb ROUTE_WIRES=$(ECO_FINAL_DIR)/route_wires.txt \
		SPARES_TAKEN=$(ECO_EDIT_DIR)/spares_taken.txt $(call run_pnr,eco/finish.tcl,$(ECO_FINAL_DIR)/finish.log)
	cp $(ECO_EDIT_DIR)/spares_taken.txt $(ECO_EDIT_DIR)/touched_nets.txt $(ECO_FINAL_DIR)/
	cat $(ECO_FINAL_DIR)/route.summary.txt

eco-gds: $(ECO_FINAL_DIR)/6_final.gds

$(ECO_FINAL_DIR)/6_final.gds: $(ECO_FINAL_DIR)/6_final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(ECO_FINAL_DIR)/6_final.def -rd gds_file=$@ -rd tech_dir=$(TECH_DIR) \
		-r flow/merge_gds.py > $(ECO_FINAL_DIR)/gds.log 2>&1 || (tail -20 $(ECO_FINAL_DIR)/gds.log; false)
	grep "^merge_gds" $(ECO_FINAL_DIR)/gds.log

# ============================================================================
# Equivalence and hand-off
# ============================================================================

# The changed layout against the patched RTL, as equiv-final does for the
# base layout. The hints are those of the release 1.2 synthesis, whose
# registers and clock gates the layout holds.
eco-equiv: $(ECO_FINAL_DIR)/6_final.odb $(ECO_SYNTH_NETLIST)
	$(call run_equiv,$(ECO_SYNTH_DIR)/sources.f,$(ECO_FINAL_DIR)/6_final.v,$(ECO_DIR)/equiv_final,$(SYNTH_DIR)/stages,$(EQUIV_JOB_ECO))

# The hand-off recipe of the base layout, on the changed one. -o keeps make
# from building the changed GDS by the base flow's rules.
eco-handoff: $(ECO_FINAL_DIR)/6_final.gds
	$(MAKE) handoff BUILD_DIR=$(ECO_DIR) -o $(ECO_FINAL_DIR)/6_final.gds

# Spare groups near CONTROL and each lane, and the touched nets that
# release 1.2 already holds, with their slack and slew there
eco-count: $(ECO_DIR)/count.txt

$(ECO_DIR)/count.txt: $(BASE_FINAL_DIR)/6_final.odb $(ECO_EDIT_DIR)/eco_edit.def eco/count.tcl \
                      $(SDC_FILE) $(TECH_DIR)/tech.tcl
	mkdir -p $(ECO_DIR)
	LAYOUT_DEF=$(BASE_FINAL_DIR)/6_final.def SPEF_FILE=$(BASE_FINAL_DIR)/6_final.spef \
		TOUCHED_NETS=$(ECO_EDIT_DIR)/touched_nets.txt \
		openroad -exit -no_init eco/count.tcl > $@.part 2>&1 || (tail -3 $@.part; false)
	mv $@.part $@
	grep '^eco_count:' $@

# Rerouted nets and taken spares over the routed tile
eco-picture: $(ECO_FINAL_DIR)/6_final.odb eco/picture.py
	klayout -zz -rd def_file=$(ECO_FINAL_DIR)/6_final.def -rd tech_dir=$(TECH_DIR) \
		-rd nets_file=$(ECO_EDIT_DIR)/touched_nets.txt -rd spares_file=$(ECO_EDIT_DIR)/spares_taken.txt \
		-rd picture=doc/eco_rerouted.png -r eco/picture.py > $(ECO_FINAL_DIR)/picture.log 2>&1 \
		|| (tail -5 $(ECO_FINAL_DIR)/picture.log; false)
	tail -1 $(ECO_FINAL_DIR)/picture.log

# ============================================================================
# Frozen check exceptions
# ============================================================================

# The nets whose V1 vias moved are committed as the frozen check's
# exceptions. This writes them again; check-eco-except fails while the two
# differ, and either fails on an untouched net among them.
ECO_EXCEPT     = signoff/trsv_tile_eco.touched.toml
ECO_EXCEPT_RUN = python3 eco/frozen_except.py $(BASE_FINAL_DIR)/6_final.def $(ECO_FINAL_DIR)/6_final.def \
	$(ECO_EDIT_DIR)/touched_nets.txt $(ECO_EDIT_DIR)/removed_nets.txt $(ECO_EXCEPT)

eco-except: $(ECO_FINAL_DIR)/6_final.odb
	$(ECO_EXCEPT_RUN)

check-eco-except: $(ECO_FINAL_DIR)/6_final.odb
	$(ECO_EXCEPT_RUN) --check

# ============================================================================
# Mask layers
# ============================================================================

# Every layer of the two GDS files is compared. Only the signal layers M2
# to M7 and the vias V1 to V6 may differ. The check must also fail once an
# M1 box is added to the changed layout.
ECO_MASKS_LOG = $(ECO_FINAL_DIR)/compare_masks.log
ECO_MASKS_RUN = klayout -zz -rd base=$(BASE_FINAL_DIR)/6_final.gds -rd changed=$(ECO_FINAL_DIR)/6_final.gds \
	-rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd allowed="M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6" -r eco/compare_masks.py

check-eco-masks: $(BASE_FINAL_DIR)/6_final.gds $(ECO_FINAL_DIR)/6_final.gds eco/compare_masks.py
	$(ECO_MASKS_RUN) > $(ECO_MASKS_LOG) 2>&1 || (cat $(ECO_MASKS_LOG); false)
	cat $(ECO_MASKS_LOG)
	! $(ECO_MASKS_RUN) -rd add_m1=1 > $(ECO_MASKS_LOG).bad 2>&1
	grep -q 'FAIL, changed outside .*M1' $(ECO_MASKS_LOG).bad

# The timing views and constraints of revision 1.3 are committed in
# views/eco/ after a release run. Its abstract is that of release 1.2.
ECO_VIEWS = trsv_tile_SS.lib trsv_tile_FF.lib trsv_tile.sdc trsv_tile_shift.sdc

eco-handoff-views:
	for view in $(ECO_VIEWS); do \
		test -s $(ECO_DIR)/handoff/$$view || { echo "eco-handoff-views: $(ECO_DIR)/handoff/$$view missing, run make eco-handoff"; exit 1; }; \
	done
	cp $(addprefix $(ECO_DIR)/handoff/,$(ECO_VIEWS)) views/eco/

# ============================================================================
# Sign-off of revision 1.3
# ============================================================================

# The locked testbench and coverage on the patched RTL, in CI
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_eco.toml
ECO_SIGNOFF_NAME   = $(DESIGN_NAME)-eco

eco-bench: $(ECO_RTL_DIR)/patched views
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(NUM_CORES) --out build/so_eco_bench

# The stages before the change are those of release 1.2, so the stage
# correlation of the changed layout reads their endpoint slack.
eco-stage-slacks: $(ECO_FINAL_DIR)/6_final.odb
	for stage in place cts grt; do \
		mkdir -p $(ECO_DIR)/$$stage && cp $(BUILD_DIR)/$$stage/$$stage.endpoints.txt $(ECO_DIR)/$$stage/; \
	done

# Everything that sign-off judges, built from the base layout
eco-build: $(ECO_FINAL_DIR)/6_final.gds $(ECO_SYNTH_NETLIST) views
	$(MAKE) eco-handoff eco-stage-slacks

# The project's checks of the base layout, run on the changed one, and the
# checks of the change itself
ECO_SIGNOFF_SCRIPTS = check-clock-tree check-hold check-clock-gating cell-classes check-correlation check-vt-share \
	check-views check-pins scan-shift reset-sim power-groups
ECO_OWN_SCRIPTS     = eco-equiv check-eco-except check-eco-masks eco-test eco-mutants
ECO_SCRIPT_VARS     = BUILD_DIR=$(ECO_DIR) MEASURE_BUILD=$(ECO_DIR) DFT_STAGE=$(ECO_FINAL_DIR)/6_final.odb \
	DFT_NETLIST=$(ECO_FINAL_DIR)/6_final.v DFT_CHAINS=$(PLACE_DIR)/scan_chains.txt \
	POWER_TABLE=build/signoff/$(ECO_SIGNOFF_NAME)/power/instances.tsv \
	-o $(ECO_FINAL_DIR)/6_final.odb -o $(ECO_FINAL_DIR)/6_final.gds
