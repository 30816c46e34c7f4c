# ============================================================================
# diagnose.mk : repair cells and unit contents of a layout
# ============================================================================

.PHONY: diagnose diagnose-hold diagnose-trees diagnose-units diagnose-faults

# Build folder of the layout to read, and the folder for the results. The
# layout's folder is only read, so a release build can be given.
DIAG_BUILD ?= build/$(DESIGN_NAME)
DIAG_DIR   ?= build/diagnose
DIAG_UNITS ?= u_fetch u_rob

DIAG_NETLIST = $(DIAG_BUILD)/final/6_final.v
DIAG_STAGES  = --stage-def place=$(DIAG_BUILD)/place/3_place.def --stage-def cts=$(DIAG_BUILD)/cts/4_cts.def \
	--stage-def grt=$(DIAG_BUILD)/grt/5_1_grt.def

diagnose: diagnose-hold diagnose-trees diagnose-units

# ============================================================================
# Hold buffers by path class
# ============================================================================

# Hold slack at FF of every end twice: on the tree stage's DEF with its hold
# buffers taken out and placement estimates, as the flow saw it before its
# hold repair, and on the routed tile with its extracted parasitics.
define run_hold_ends
	LAYOUT_DEF=$(1) SPEF_FILE=$(2) SLACK_FILE=$(DIAG_DIR)/$(3).txt \
		openroad -exit -no_init scripts/hold_ends.tcl > $(DIAG_DIR)/$(3).log 2>&1 \
		|| (tail -3 $(DIAG_DIR)/$(3).log; false)
	grep '^hold_ends:' $(DIAG_DIR)/$(3).log
endef

diagnose-hold:
	mkdir -p $(DIAG_DIR)
	$(call run_hold_ends,$(DIAG_BUILD)/cts/4_cts.def,,hold_slack_cts)
	$(call run_hold_ends,$(DIAG_BUILD)/final/6_final.def,$(DIAG_BUILD)/final/6_final.spef,hold_slack_final)
	python3 scripts/repair_paths.py hold $(DIAG_NETLIST) --slack $(DIAG_DIR)/hold_slack_cts.txt \
		--stage-def cts=$(DIAG_BUILD)/cts/4_cts.def --stage-def grt=$(DIAG_BUILD)/grt/5_1_grt.def \
		--label "(slack at FF before repair, tree stage)" > $(DIAG_DIR)/hold_before.txt
	python3 scripts/repair_paths.py hold $(DIAG_NETLIST) --slack $(DIAG_DIR)/hold_slack_final.txt \
		--label "(slack at FF after repair, routed and extracted)" > $(DIAG_DIR)/hold_after.txt
	cat $(DIAG_DIR)/hold_before.txt
	sed -n '1,9p' $(DIAG_DIR)/hold_after.txt

# ============================================================================
# Rebuffers and remapped gates by source net
# ============================================================================

diagnose-trees:
	mkdir -p $(DIAG_DIR)
	python3 scripts/repair_paths.py trees $(DIAG_NETLIST) $(DIAG_STAGES) --top 25 > $(DIAG_DIR)/trees.txt
	cat $(DIAG_DIR)/trees.txt

# ============================================================================
# Units by register group
# ============================================================================

diagnose-units:
	mkdir -p $(DIAG_DIR)
	python3 scripts/unit_registers.py $(DIAG_NETLIST) $(DIAG_BUILD)/synth/registers.tsv \
		$(addprefix --unit ,$(DIAG_UNITS)) > $(DIAG_DIR)/units.txt
	cat $(DIAG_DIR)/units.txt

# ============================================================================
# Each script on a bad input
# ============================================================================

# Every case must stop its script with the message named after it.
DIAG_BAD = $(DIAG_DIR)/bad

define expect_failure
	! $(1) > $(DIAG_BAD)/$(2).log 2>&1
	grep -q '$(3)' $(DIAG_BAD)/$(2).log || (cat $(DIAG_BAD)/$(2).log; false)
	echo "$(2): failed as it must: $$(grep -m 1 '$(3)' $(DIAG_BAD)/$(2).log | cut -c 1-100)"
endef

diagnose-faults:
	rm -rf $(DIAG_BAD) && mkdir -p $(DIAG_BAD)
	sed '/ hold13795 (/,$$d' $(DIAG_NETLIST) > $(DIAG_BAD)/truncated.v
	sed 's/ rebuffer10 (/ split10 (/' $(DIAG_NETLIST) > $(DIAG_BAD)/unknown_kind.v
	grep -q ' split10 (' $(DIAG_BAD)/unknown_kind.v
	sed '5s/ [-0-9.]*$$/ slack/' $(DIAG_DIR)/hold_slack_cts.txt > $(DIAG_BAD)/hold_slack.txt
	head -c 2000000 $(DIAG_BUILD)/cts/4_cts.def > $(DIAG_BAD)/truncated.def
	awk -F'\t' '!dropped && $$2 == "kept" && $$1 ~ /^u_rob/ {dropped = 1; next} {print}' \
		$(DIAG_BUILD)/synth/registers.tsv > $(DIAG_BAD)/registers.tsv
	$(call expect_failure,python3 scripts/repair_paths.py trees $(DIAG_BAD)/truncated.v,trees_truncated,cut short)
	$(call expect_failure,python3 scripts/repair_paths.py hold $(DIAG_BAD)/unknown_kind.v,hold_unknown_kind,unknown kind)
	$(call expect_failure,python3 scripts/repair_paths.py hold $(DIAG_NETLIST) --slack $(DIAG_BAD)/hold_slack.txt,hold_bad_slack,slack not understood)
	$(call expect_failure,python3 scripts/repair_paths.py trees $(DIAG_NETLIST) --stage-def cts=$(DIAG_BAD)/truncated.def,trees_truncated_def,no complete COMPONENTS)
	$(call expect_failure,python3 scripts/unit_registers.py $(DIAG_NETLIST) $(DIAG_BAD)/registers.tsv --unit u_rob,units_missing_register,is not in)
	$(call expect_failure,python3 scripts/unit_registers.py $(DIAG_BAD)/truncated.v $(DIAG_BUILD)/synth/registers.tsv --unit u_rob,units_truncated,cut short)
	$(call expect_failure,env LAYOUT_DEF=$(DIAG_BAD)/missing.def SLACK_FILE=$(DIAG_BAD)/missing.txt openroad -exit -no_init scripts/hold_ends.tcl,hold_ends_missing_def,missing.def)
	$(call expect_failure,env LAYOUT_DEF=$(DIAG_BAD)/truncated.def SLACK_FILE=$(DIAG_BAD)/truncated.txt openroad -exit -no_init scripts/hold_ends.tcl,hold_ends_truncated_def,ERROR)
