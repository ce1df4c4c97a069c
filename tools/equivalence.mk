# equivalence of the CI flow's last netlist with the RTL
# Include after flow/flow.mk: the netlist is that of PLACE_INPUT, the last database that flow-ci builds.
EQUIVALENCE = eqcheck
EQUIVALENCE_DIR ?= build/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 600
EQUIVALENCE_DB = $(PLACE_INPUT)
EQUIVALENCE_RUN_DIR = $(EQUIVALENCE_DIR)/run
EQUIVALENCE_INPUTS = $(EQUIVALENCE_RUN_DIR)/inputs
EQUIVALENCE_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
EQUIVALENCE_SOURCES = $(filter-out +%,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(RTL_FILE_LIST)))

# The scan outputs are tied low in the RTL and carry the chains in the layout, so both sides leave them out.
EQUIVALENCE_REMOVED_PORTS = scan_out

.PHONY: equivalence equivalence-bad equivalence-gate-bad

# stages
# Synthesis runs once more to write its inner stages, which guide the proof. They must belong to the netlist
# that was placed, so the run's netlist has to equal the flow's byte for byte.
$(EQUIVALENCE_INPUTS)/stages/hints.lec: $(FLOW_DIR)/1_synth.v tools/equivalence_synthesis.tcl $(SYNTHESIS_SCRIPT)
	@rm -rf $(EQUIVALENCE_INPUTS)/stages $(EQUIVALENCE_DIR)/synth
	@mkdir -p $(EQUIVALENCE_INPUTS) $(EQUIVALENCE_DIR)/synth $(EQUIVALENCE_DIR)/logs
	RESULTS_DIR=$(EQUIVALENCE_DIR)/synth REPORTS_DIR=$(EQUIVALENCE_DIR)/synth STAGES_DIR=$(EQUIVALENCE_INPUTS)/stages \
	    THREADS=$(EQUIVALENCE_THREADS) $(SYNTHESIS) tools/equivalence_synthesis.tcl > $(EQUIVALENCE_DIR)/logs/synth.log 2>&1 \
	    || { rm -rf $(EQUIVALENCE_INPUTS)/stages; tail -20 $(EQUIVALENCE_DIR)/logs/synth.log; exit 1; }
	@cmp -s $(EQUIVALENCE_DIR)/synth/1_synth.v $(FLOW_DIR)/1_synth.v || { rm -rf $(EQUIVALENCE_INPUTS)/stages; \
	    echo "equivalence: synthesis with stages wrote another netlist than $(FLOW_DIR)/1_synth.v"; exit 1; }
	@test -f $@ || { echo "equivalence: synthesis wrote no $@"; exit 1; }

# reference
$(EQUIVALENCE_INPUTS)/reference.v: $(RTL_FILE_LIST) $(RTL_SOURCES) tools/equivalence.mk
	@mkdir -p $(EQUIVALENCE_INPUTS) $(EQUIVALENCE_DIR)/logs
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIVALENCE_LIBERTY),--lib $(lib)) --remove-port $(EQUIVALENCE_REMOVED_PORTS) \
	    --findings $(EQUIVALENCE_DIR)/reference.findings --threads $(EQUIVALENCE_THREADS) -o $@ $(EQUIVALENCE_SOURCES) \
	    > $(EQUIVALENCE_DIR)/logs/reference.log 2>&1 || { rm -f $@; tail -20 $(EQUIVALENCE_DIR)/logs/reference.log; exit 1; }
	@if grep -q '^stop' $(EQUIVALENCE_DIR)/reference.findings; then \
	    rm -f $@; grep '^stop' $(EQUIVALENCE_DIR)/reference.findings; exit 1; fi

# candidate: the netlist of the database, and a copy without the scan outputs
$(EQUIVALENCE_INPUTS)/netlist.v: $(EQUIVALENCE_DB) tests/equivalence/netlist.tcl
	@mkdir -p $(EQUIVALENCE_INPUTS) $(EQUIVALENCE_DIR)/logs
	INPUT_DB=$< OUTPUT_VERILOG=$(EQUIVALENCE_DIR)/$(basename $(notdir $<)).v CANDIDATE_VERILOG=$@ REMOVED_PORTS='$(EQUIVALENCE_REMOVED_PORTS)*' \
	    $(ROUTER) -no_init -no_splash -threads $(EQUIVALENCE_THREADS) -exit tests/equivalence/netlist.tcl \
	    > $(EQUIVALENCE_DIR)/logs/netlist.log 2>&1 || { rm -f $@; tail -20 $(EQUIVALENCE_DIR)/logs/netlist.log; exit 1; }

# one gate before a flop changed, an AND2 into an OR2 where there is one
$(EQUIVALENCE_INPUTS)/netlist_changed.v: $(EQUIVALENCE_INPUTS)/netlist.v tests/cases/change_netlist_gate.py
	python3 tests/cases/change_netlist_gate.py $< $@

# one inferred clock gate with its enable tied high, for a netlist whose synthesis inferred gates
$(EQUIVALENCE_INPUTS)/netlist_gate.v: $(EQUIVALENCE_INPUTS)/netlist.v tests/cases/tie_clock_gate_enable.py
	python3 tests/cases/tie_clock_gate_enable.py $< $@

# jobs
# The head of hints.lec names each key that the job needs, as "# the job needs clock_gates: as_enables" after
# clock gating. Every job gets these keys, and any other line in the head stops the job, since it may name a
# move that the hints do not cover.
EQUIVALENCE_HINTS = $(EQUIVALENCE_INPUTS)/stages/hints.lec
equivalence_candidate = $(if $(filter proof,$(1)),netlist.v,netlist_$(1).v)

$(EQUIVALENCE_RUN_DIR)/%.yaml: tools/equivalence_job.yaml tools/equivalence.mk $(EQUIVALENCE_HINTS)
	@mkdir -p $(@D)
	@libraries=$$(printf "'%s', " $(EQUIVALENCE_LIBERTY)); \
	sed -e 's|@CANDIDATE@|$(call equivalence_candidate,$*)|' -e 's|@TOP@|$(DESIGN_TOP)|' \
	    -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
	    -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' -e 's|@NAME@|$*|' $< > $@.new
	@keys=$$(awk '!/^#/ { exit } /^# generated-by: / { next } \
	    /^# the job needs [a-z_]+: [a-z0-9_]+$$/ { print $$5 $$6; next } \
	    { print "equivalence: line " NR " of $(EQUIVALENCE_HINTS) not understood: " $$0 > "/dev/stderr"; failed = 1; exit } \
	    END { exit failed }' $(EQUIVALENCE_HINTS)) || { rm -f $@.new; exit 1; }; \
	heading='\n# keys that the hints of synthesis ask for\n'; \
	for key in $$keys; do \
	    name=$${key%%:*}; value=$${key#*:}; \
	    if grep -q "^$$name:" $@.new; then \
	        grep -qx "$$name: $$value" $@.new && continue; \
	        echo "equivalence: the hints ask for $$name: $$value, and the job has another value"; rm -f $@.new; exit 1; \
	    fi; \
	    printf "$$heading%s: %s\n" $$name $$value >> $@.new; heading=; \
	done
	@mv -f $@.new $@

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with the inputs one level below. Only exit status 0 is a proof; 2 is no answer.
define equivalence_job
	(cd $$(realpath $(EQUIVALENCE_RUN_DIR)) && $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1)
endef

EQUIVALENCE_INPUT_FILES = $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/stages/hints.lec

equivalence: $(EQUIVALENCE_RUN_DIR)/proof.yaml $(EQUIVALENCE_INPUT_FILES) $(EQUIVALENCE_INPUTS)/netlist.v
	@rm -f $(EQUIVALENCE_RUN_DIR)/proof.json $(EQUIVALENCE_RUN_DIR)/proof.log
	@$(call equivalence_job,proof); status=$$?; \
	    tail -5 $(EQUIVALENCE_RUN_DIR)/proof.out; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAIL, exit status $$status, see $(EQUIVALENCE_RUN_DIR)/proof.out"; exit 1; fi; \
	    echo "equivalence: PASS, $(notdir $(EQUIVALENCE_DB)) equals the RTL"

# passes only if the checker finds the changed gate (exit status 1)
equivalence-bad: $(EQUIVALENCE_RUN_DIR)/changed.yaml $(EQUIVALENCE_INPUT_FILES) $(EQUIVALENCE_INPUTS)/netlist_changed.v
	@rm -f $(EQUIVALENCE_RUN_DIR)/changed.json $(EQUIVALENCE_RUN_DIR)/changed.log
	@$(call equivalence_job,changed); status=$$?; \
	    tail -5 $(EQUIVALENCE_RUN_DIR)/changed.out; \
	    case $$status in \
	    1) echo "equivalence-bad: the changed netlist was found unequal, as it must be";; \
	    0) echo "equivalence-bad: FAIL, the changed netlist was proved equal"; exit 1;; \
	    *) echo "equivalence-bad: FAIL, exit status $$status, no answer on the changed netlist"; exit 1;; \
	    esac

# passes only if the checker finds the gate whose enable was tied high (exit status 1)
equivalence-gate-bad: $(EQUIVALENCE_RUN_DIR)/gate.yaml $(EQUIVALENCE_INPUT_FILES) $(EQUIVALENCE_INPUTS)/netlist_gate.v
	@rm -f $(EQUIVALENCE_RUN_DIR)/gate.json $(EQUIVALENCE_RUN_DIR)/gate.log
	@$(call equivalence_job,gate); status=$$?; \
	    tail -5 $(EQUIVALENCE_RUN_DIR)/gate.out; \
	    case $$status in \
	    1) echo "equivalence-gate-bad: the netlist with a gate held open was found unequal, as it must be";; \
	    0) echo "equivalence-gate-bad: FAIL, the netlist with a gate held open was proved equal"; exit 1;; \
	    *) echo "equivalence-gate-bad: FAIL, exit status $$status, no answer on the netlist with a gate held open"; exit 1;; \
	    esac
