# ============================================================================
# dft.mk : scan shift and reset simulations of the netlist
# ============================================================================

.PHONY: scan-shift scan-shift-fault reset-sim

DFT_DIR     = build/dft
SIM_THREADS = 3

# Stitched netlist, its chain report and the database that makes both
DFT_STAGE   ?= $(PLACE_DIR)/3_place.odb
DFT_NETLIST ?= $(PLACE_DIR)/3_place.v
DFT_CHAINS  ?= $(PLACE_DIR)/scan_chains.txt

# ============================================================================
# Cell and macro models
# ============================================================================

KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     = $(DFT_DIR)/cells/asap7_R.v $(DFT_DIR)/cells/asap7_L.v $(DFT_DIR)/cells/asap7_SL.v
MACRO_MODELS    = sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/fakeram_256x64.v

# The kit's dff.v redefines its own flops and is left out.
$(DFT_DIR)/cells/asap7_R.v:
	mkdir -p $(@D)
	cat $(KIT_CELL_MODELS)/asap7sc7p5t_*.v $(KIT_CELL_MODELS)/empty.v > $@

# The kit has models for RVT cells only. LVT and SLVT cells have the same
# functions, so their models are renamed copies without the shared
# primitives.
$(DFT_DIR)/cells/asap7_%.v: $(DFT_DIR)/cells/asap7_R.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^primitive/,/^endprimitive/d' $< > $@

# ============================================================================
# Scan shift
# ============================================================================

SCAN_SHIFT_DIR = $(DFT_DIR)/scan_shift

scan-shift: $(CELL_MODELS) $(DFT_STAGE)
	rm -rf $(SCAN_SHIFT_DIR) && mkdir -p $(SCAN_SHIFT_DIR)
	tclsh scripts/scan_shift.tcl $(DFT_CHAINS) $(DFT_NETLIST) $(SCAN_SHIFT_DIR)/scan_chain_map.sv
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST) \
		$(SCAN_SHIFT_DIR)/scan_chain_map.sv scripts/scan_shift.sv > $(SCAN_SHIFT_DIR)/sources.f
	$(call run_sim,$(SCAN_SHIFT_DIR)/sources.f,scan_shift_tb,$(SCAN_SHIFT_DIR)/sim.log)
	grep '^scan_shift: ' $(SCAN_SHIFT_DIR)/sim.log | tail -9
	grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/sim.log

# A chain report that gives chain 3 one flop less than the netlist holds
# must fail the shift, or the report would not be what the run checks.
SCAN_FAULT_DIR = $(DFT_DIR)/faults/chain_short

scan-shift-fault: $(CELL_MODELS) $(DFT_STAGE)
	rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	awk '$$1 == "chain" && $$2 == 3 { $$4 = $$4 - 1 } { print }' $(DFT_CHAINS) > $(SCAN_FAULT_DIR)/scan_chains.txt
	tclsh scripts/scan_shift.tcl $(SCAN_FAULT_DIR)/scan_chains.txt $(DFT_NETLIST) $(SCAN_FAULT_DIR)/scan_chain_map.sv
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST) \
		$(SCAN_FAULT_DIR)/scan_chain_map.sv scripts/scan_shift.sv > $(SCAN_FAULT_DIR)/sources.f
	$(call run_sim,$(SCAN_FAULT_DIR)/sources.f,scan_shift_tb,$(SCAN_FAULT_DIR)/sim.log) || true
	grep '^scan_shift: ' $(SCAN_FAULT_DIR)/sim.log | tail -9
	grep -q '^scan_shift: chain  clock' $(SCAN_FAULT_DIR)/sim.log
	! grep -q '^SCAN SHIFT PASS' $(SCAN_FAULT_DIR)/sim.log

# ============================================================================
# Reset
# ============================================================================

RESET_SIM_DIR = $(DFT_DIR)/reset_sim

reset-sim: $(CELL_MODELS) $(DFT_STAGE)
	rm -rf $(RESET_SIM_DIR) && mkdir -p $(RESET_SIM_DIR)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST) scripts/reset_sim.sv \
		> $(RESET_SIM_DIR)/sources.f
	$(call run_sim,$(RESET_SIM_DIR)/sources.f,reset_sim_tb,$(RESET_SIM_DIR)/sim.log)
	grep '^reset_sim: ' $(RESET_SIM_DIR)/sim.log | tail -15
	grep -q '^RESET SIM PASS' $(RESET_SIM_DIR)/sim.log
