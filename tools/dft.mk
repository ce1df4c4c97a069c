# scan, spare cells and reset checks
FLOW_DIR ?= build/flow
DFT_DIR ?= build/dft
THREADS ?= 4
MACROS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# simulator
# Netlists run with the kit's cell models, without their specify blocks, and the SRAMs with their
# functional models. Every simulation exits non-zero on $error.
SIMULATOR = poppy
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = -v $(KIT_CELLS)/sg13g2_stdcell.v -v $(KIT_CELLS)/sg13g2_udp.v
SRAM_MODELS = $(foreach macro,$(MACROS),$(KIT_SRAMS)/$(macro).v) $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIMULATOR_RUN = $(SIMULATOR) sim -nospecify -DFUNCTIONAL

# scan shift
# The shift runs on the netlist of SCAN_STAGE, the stitched database or any later one.
SCAN_STAGE ?= 3_3_place
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_NETLIST = $(DFT_DIR)/$(SCAN_STAGE).v
SCAN_BROKEN_NETLIST = $(DFT_DIR)/$(SCAN_STAGE)_broken.v

.PHONY: scan-sim scan-sim-broken scan-sim-gated scan-sim-gated-broken reset-sim reset-sim-withheld spares-check spares-check-dropped dft-checks

$(SCAN_NETLIST): $(FLOW_DIR)/$(SCAN_STAGE).odb tests/scan/netlist.tcl
	@mkdir -p $(DFT_DIR)/logs
	INPUT_DB=$< OUTPUT_VERILOG=$@ $(ROUTER_RUN) tests/scan/netlist.tcl > $(DFT_DIR)/logs/netlist_$(SCAN_STAGE).log 2>&1

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv
	$(SIMULATOR_RUN) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	    +chains=$(SCAN_CHAINS) > $(DFT_DIR)/logs/scan_sim.log 2>&1 || { tail -30 $(DFT_DIR)/logs/scan_sim.log; exit 1; }
	@grep -E '^chain [0-9]+: [0-9]+ flops|SCAN SHIFT' $(DFT_DIR)/logs/scan_sim.log

# one flop's scan input tied low in the middle of chain 3; passes only if the shift then fails
$(SCAN_BROKEN_NETLIST): $(SCAN_NETLIST) $(SCAN_CHAINS) tests/cases/break_scan_chain.py
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $@ --chain 3

scan-sim-broken: $(SCAN_BROKEN_NETLIST) tests/scan/scan_shift_tb.sv
	@if $(SIMULATOR_RUN) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(SCAN_BROKEN_NETLIST) $(CELL_MODELS) \
	    $(SRAM_MODELS) +chains=$(SCAN_CHAINS) > $(DFT_DIR)/logs/scan_sim_broken.log 2>&1; then \
	    echo "scan-sim-broken: the shift passed on a broken chain"; exit 1; fi
	@grep -E 'SCAN SHIFT FAIL' $(DFT_DIR)/logs/scan_sim_broken.log || { echo "scan-sim-broken: no mismatch reported"; exit 1; }

# scan shift with every clock gate's GATE pin forced low, so that scan_en alone opens the gates
# The hold list is written from the netlist, and the testbench is told how many gates the netlist has, so
# that an empty or short list fails.
GATE_HOLD = $(DFT_DIR)/$(SCAN_STAGE)_gate_hold.svh
GATE_CELLS = sg13g2_s?lgcp_[0-9]+
GATE_COUNT = $$(grep -cE '^\s*$(GATE_CELLS)\s' $(1))
SCAN_GATED_RUN = $(SIMULATOR_RUN) --threads $(THREADS) --build-threads $(THREADS) --top scan_shift_tb \
    -DGATE_HOLD='"$(GATE_HOLD)"' tests/scan/scan_shift_tb.sv
SCAN_GATE_BROKEN_NETLIST = $(DFT_DIR)/$(SCAN_STAGE)_gate_broken.v
GATE_BROKEN_CHAIN ?= 3

$(GATE_HOLD): $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/gate_hold.py
	python3 tests/scan/gate_hold.py $(SCAN_NETLIST) $(SCAN_CHAINS) $@

scan-sim-gated: $(SCAN_NETLIST) $(SCAN_CHAINS) $(GATE_HOLD) tests/scan/scan_shift_tb.sv
	$(SCAN_GATED_RUN) $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) +chains=$(SCAN_CHAINS) \
	    +netlist_gates=$(call GATE_COUNT,$(SCAN_NETLIST)) > $(DFT_DIR)/logs/scan_sim_gated.log 2>&1 \
	    || { tail -30 $(DFT_DIR)/logs/scan_sim_gated.log; exit 1; }
	@grep -E '^chain [0-9]+: [0-9]+ flops|^clock gates:|GATE HOLD|SCAN SHIFT' $(DFT_DIR)/logs/scan_sim_gated.log

# one clock gate's test enable tied low in chain GATE_BROKEN_CHAIN, an inferred gate where the chain has one;
# passes only if the shift then fails in that chain
$(SCAN_GATE_BROKEN_NETLIST): $(SCAN_NETLIST) $(SCAN_CHAINS) tests/cases/break_clock_gate.py tests/scan/gate_hold.py
	python3 tests/cases/break_clock_gate.py $(SCAN_NETLIST) $(SCAN_CHAINS) $@ --chain $(GATE_BROKEN_CHAIN)

scan-sim-gated-broken: $(SCAN_GATE_BROKEN_NETLIST) $(GATE_HOLD) tests/scan/scan_shift_tb.sv
	@if $(SCAN_GATED_RUN) $(SCAN_GATE_BROKEN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) +chains=$(SCAN_CHAINS) \
	    +netlist_gates=$(call GATE_COUNT,$(SCAN_GATE_BROKEN_NETLIST)) > $(DFT_DIR)/logs/scan_sim_gated_broken.log 2>&1; then \
	    echo "scan-sim-gated-broken: the shift passed with a clock gate's test enable tied low"; exit 1; fi
	@grep -m 1 'clock stopped with scan_en high' $(DFT_DIR)/logs/scan_sim_gated_broken.log || true
	@grep -E '^chain $(GATE_BROKEN_CHAIN): [0-9]+ bits compared, [1-9][0-9]* mismatches' \
	    $(DFT_DIR)/logs/scan_sim_gated_broken.log || { echo "scan-sim-gated-broken: no mismatch in chain $(GATE_BROKEN_CHAIN)"; exit 1; }
	@grep -E 'SCAN SHIFT FAIL' $(DFT_DIR)/logs/scan_sim_gated_broken.log || { echo "scan-sim-gated-broken: no mismatch reported"; exit 1; }

# four-state reset check on the RTL
RESET_RUN = $(SIMULATOR_RUN) -f $(RTL_FILE_LIST) --top reset_tb tests/reset/reset_tb.sv $(CELL_MODELS) $(SRAM_MODELS)

reset-sim: tests/reset/reset_tb.sv
	@mkdir -p $(DFT_DIR)/logs
	$(RESET_RUN) > $(DFT_DIR)/logs/reset_sim.log 2>&1 || { grep -E 'unknown in|RESET CHECK' $(DFT_DIR)/logs/reset_sim.log; exit 1; }
	@grep 'RESET CHECK' $(DFT_DIR)/logs/reset_sim.log

# the core reset withheld; passes only if the check then fails
reset-sim-withheld: tests/reset/reset_tb.sv
	@mkdir -p $(DFT_DIR)/logs
	@if $(RESET_RUN) +withhold=core > $(DFT_DIR)/logs/reset_sim_withheld.log 2>&1; then \
	    echo "reset-sim-withheld: the check passed without a core reset"; exit 1; fi
	@grep -E 'RESET CHECK FAIL' $(DFT_DIR)/logs/reset_sim_withheld.log || { echo "reset-sim-withheld: no unknown output reported"; exit 1; }

# spare cells on a placed layout
SPARES_DEF ?= $(FLOW_DIR)/3_3_place.def

spares-check: $(SPARES_DEF)
	python3 scripts/check_spares $(SPARES_DEF)

# one cluster removed; passes only if the check then fails
spares-check-dropped: $(SPARES_DEF) tests/cases/drop_spare_cluster.py
	@mkdir -p $(DFT_DIR)
	python3 tests/cases/drop_spare_cluster.py $(SPARES_DEF) $(DFT_DIR)/spares_dropped.def
	@if python3 scripts/check_spares $(DFT_DIR)/spares_dropped.def; then \
	    echo "spares-check-dropped: the check passed with a cluster missing"; exit 1; fi

dft-checks: scan-sim scan-sim-broken reset-sim reset-sim-withheld spares-check spares-check-dropped
