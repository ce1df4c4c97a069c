# power of a stage on the bench's workload
# The stage's netlist runs the design file's workload in the simulator with the kit's cell and SRAM models, and
# tests/power/power_dump.sv beside the bench dumps the DUT's activity. The router then reports power at the
# typical corner by group and by unit (flow/power_report.tcl). Include after tools/dft.mk and flow/flow.mk.
POWER_STAGE ?= 6_final
POWER_DIR ?= build/power/$(notdir $(FLOW_DIR))
POWER_DESIGN ?= design_revb.json
POWER_SDC ?= constraints/func.sdc
POWER_SCOPE ?= vltava_l2c_tb/dut
POWER_THREADS ?= 4
POWER_DB = $(FLOW_DIR)/$(POWER_STAGE).odb
POWER_SPEF = $(if $(filter 6_final,$(POWER_STAGE)),$(FLOW_DIR)/6_final.spef)
POWER_NETLIST = $(POWER_DIR)/$(POWER_STAGE).v
POWER_VCD = $(POWER_DIR)/$(POWER_STAGE).vcd
POWER_LOGS = $(POWER_DIR)/logs
POWER_BENCH = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(POWER_DESIGN)
POWER_WORKLOAD = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    runs = [run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()]; \
    print(runs[0] + " +period_ns=%g" % design["clocks"][0]["period_ns"]) if runs else sys.exit("no workload run in " + sys.argv[1])' $(POWER_DESIGN)
POWER_SIM = $(SIMULATOR_RUN) --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) --timescale 1ns/1ps \
            $(CELL_MODELS) $(SRAM_MODELS) --top vltava_l2c_tb --top power_dump
POWER_REPORT_RUN = INPUT_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) $(ROUTER_RUN) flow/power_report.tcl

.PHONY: power-sim power-sim-bad power-report power-report-bad power-units power-units-bad power-force

# The database is named in a content stamp and not as a prerequisite, so that this make never rebuilds a stage.
$(POWER_DIR)/$(POWER_STAGE).stamp: power-force
	@test -f $(POWER_DB) || { echo "power: no $(POWER_DB)"; exit 1; }
	@test -z "$(filter-out 4_cts 6_final,$(POWER_STAGE))" || { echo "power: POWER_STAGE is 4_cts or 6_final"; exit 1; }
	@test -z "$(POWER_SPEF)" -o -f "$(POWER_SPEF)" || { echo "power: no $(POWER_SPEF)"; exit 1; }
	$(call stamp,$(POWER_DB) $(POWER_SPEF) tests/power/netlist.tcl,POWER_STAGE)

$(POWER_NETLIST): $(POWER_DIR)/$(POWER_STAGE).stamp tests/power/netlist.tcl
	@mkdir -p $(POWER_LOGS)
	INPUT_DB=$(POWER_DB) OUTPUT_VERILOG=$@ $(ROUTER_RUN) tests/power/netlist.tcl > $(POWER_LOGS)/netlist_$(POWER_STAGE).log 2>&1 \
	    || { rm -f $@; tail -20 $(POWER_LOGS)/netlist_$(POWER_STAGE).log; exit 1; }

$(POWER_NETLIST) power-report power-report-bad: private THREADS = $(POWER_THREADS)

# the workload on the netlist: plusargs, dump, log
# A run passes on BENCH PASS as its last line, no BENCH FAIL and a dump; the dump is kept only then.
define power_simulation
	$(POWER_SIM) $$($(POWER_BENCH)) tests/power/power_dump.sv $(POWER_NETLIST) $(1) +power_vcd=$(2) > $(3) 2>&1; status=$$?; \
	    grep -E '^FIGURE|BENCH' $(3); \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $(3))" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(3) || [ ! -s $(2) ]; then \
	        rm -f $(2); false; fi
endef

$(POWER_VCD): $(POWER_NETLIST) tests/power/power_dump.sv $(POWER_DESIGN) $(wildcard tb/*.sv)
	@mkdir -p $(POWER_LOGS)
	@rm -f $@
	@workload=$$($(POWER_WORKLOAD)) || exit 1; echo "power: $(POWER_NETLIST) $$workload"; \
	    $(call power_simulation,$$workload,$@,$(POWER_LOGS)/sim_$(POWER_STAGE).log) \
	    || { echo "power-sim: the workload did not pass on $(POWER_NETLIST), see $(POWER_LOGS)/sim_$(POWER_STAGE).log"; exit 1; }

power-sim: $(POWER_VCD)

# the workload with the other revision's expectation; passes only if the bench then fails and no dump is kept
POWER_BAD_VCD = $(POWER_DIR)/bad/revision.vcd
POWER_BAD_LOG = $(POWER_DIR)/bad/sim_revision.log

power-sim-bad: $(POWER_NETLIST) tests/power/power_dump.sv $(POWER_DESIGN)
	@mkdir -p $(POWER_DIR)/bad
	@rm -f $(POWER_BAD_VCD)
	@workload=$$($(POWER_WORKLOAD)) || exit 1; \
	    if echo "$$workload" | grep -qE -- '\+revision=[1-9]'; then bad=$$(echo "$$workload" | sed -E 's/\+revision=[1-9]/+revision=0/'); \
	    else bad=$$(echo "$$workload" | sed 's/+revision=0//') +revision=1; fi; echo "power-sim-bad: $$bad"; \
	    if $(call power_simulation,$$bad,$(POWER_BAD_VCD),$(POWER_BAD_LOG)); then \
	        echo "power-sim-bad: FAIL, the run with the other revision passed"; exit 1; fi; \
	    if [ -e $(POWER_BAD_VCD) ] || ! grep -q 'BENCH FAIL' $(POWER_BAD_LOG); then \
	        echo "power-sim-bad: FAIL, the failing run was not rejected on its bench failure"; exit 1; fi
	@echo "power-sim-bad: the failing workload was rejected and its dump removed, as it must be"

# power by group and by unit at the typical corner
POWER_REPORT = $(POWER_DIR)/$(POWER_STAGE)_power.txt
POWER_INSTANCES = $(POWER_DIR)/$(POWER_STAGE)_instances.tsv

power-report: $(POWER_VCD) flow/power_report.tcl $(POWER_SDC)
	@mkdir -p $(POWER_LOGS)
	POWER_VCD=$(POWER_VCD) POWER_SCOPE=$(POWER_SCOPE) POWER_SDC=$(POWER_SDC) POWER_REPORT=$(POWER_REPORT) \
	    POWER_INSTANCES=$(POWER_INSTANCES) $(POWER_REPORT_RUN) > $(POWER_LOGS)/report_$(POWER_STAGE).log 2>&1 \
	    || { grep -E '^Error|power_report:' $(POWER_LOGS)/report_$(POWER_STAGE).log; exit 1; }
	@cat $(POWER_REPORT)

# The same dump read one level too high, where no pin matches, under the shift mode's 40 ns clock, and with the
# SRAMs' views left out. Each passes only if the report stops with that fault.
power-report-bad: $(POWER_VCD) flow/power_report.tcl
	@mkdir -p $(POWER_DIR)/bad
	@for case in scope shift models; do \
	    scope=$(POWER_SCOPE); sdc=$(POWER_SDC); macros='$(MACROS)'; \
	    case $$case in scope) scope=$(firstword $(subst /, ,$(POWER_SCOPE))); expected='FAIL only .* annotated';; \
	                   shift) sdc=constraints/shift.sdc; expected='FAIL clk toggles in the dump at';; \
	                   models) macros=''; expected='FAIL 16 cells with pins have no Liberty model';; esac; \
	    log=$(POWER_DIR)/bad/report_$$case.log; \
	    MACROS=$$macros POWER_VCD=$(POWER_VCD) POWER_SCOPE=$$scope POWER_SDC=$$sdc POWER_REPORT=$(POWER_DIR)/bad/$$case.txt \
	        POWER_INSTANCES=$(POWER_DIR)/bad/$$case.tsv $(POWER_REPORT_RUN) > $$log 2>&1; status=$$?; \
	    grep -m1 -E "$$expected" $$log; \
	    if [ $$status -eq 0 ] || ! grep -qE "$$expected" $$log; then \
	        echo "power-report-bad: FAIL, the report with the $$case fault did not stop on it, see $$log"; exit 1; fi; \
	done
	@echo "power-report-bad: all three faults stopped the report, as they must"

# the sign-off run's power of each instance, grouped by the report's classes
POWER_SIGNOFF_DIR ?= build/signoff/lp01-revb

power-units: scripts/power_units
	python3 scripts/power_units --classes $(POWER_INSTANCES) --signoff $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	    > $(POWER_DIR)/$(POWER_STAGE)_signoff_units.txt || { cat $(POWER_DIR)/$(POWER_STAGE)_signoff_units.txt; exit 1; }
	@cat $(POWER_DIR)/$(POWER_STAGE)_signoff_units.txt

# the report's table with its last instance cut; passes only if the grouping stops on the instance it lacks
power-units-bad: scripts/power_units
	@mkdir -p $(POWER_DIR)/bad
	@head -n -1 $(POWER_INSTANCES) > $(POWER_DIR)/bad/instances_cut.tsv
	@if python3 scripts/power_units --classes $(POWER_DIR)/bad/instances_cut.tsv \
	    --signoff $(POWER_SIGNOFF_DIR)/power/instances.tsv > $(POWER_DIR)/bad/units_cut.txt 2>&1; then \
	    echo "power-units-bad: FAIL, the grouping passed with an instance missing"; exit 1; fi
	@grep -m1 'is not in the flow' $(POWER_DIR)/bad/units_cut.txt || { echo "power-units-bad: FAIL, no missing instance named"; exit 1; }
	@echo "power-units-bad: the missing instance was found, as it must be"

power-force:
