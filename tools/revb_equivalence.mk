# equivalence of rev B's layout netlists with the patched RTL
# Include after eco/eco.mk. Each step n proves rev A's database with the first n changes against the RTL
# with the first n patches, and revb-equivalence proves the routed rev B against the whole patch set. The
# SRAMs are black boxes, compared at their pins.
REVB_EQUIVALENCE_DIR ?= $(REVB_DIR)/equivalence
REVB_EQUIVALENCE_RUN_DIR = $(REVB_EQUIVALENCE_DIR)/run
REVB_EQUIVALENCE_INPUTS = $(REVB_EQUIVALENCE_RUN_DIR)/inputs
REVB_EQUIVALENCE_WALL_S ?= 1200

.PHONY: revb-equivalence revb-equivalence-steps revb-equivalence-bad

# references: the RTL with the first n patches
$(REVB_EQUIVALENCE_INPUTS)/reference_%.v: $(REVB_DIR)/steps/rtl_%/files.f tools/revb_equivalence.mk
	@mkdir -p $(REVB_EQUIVALENCE_INPUTS) $(REVB_EQUIVALENCE_DIR)/logs
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIVALENCE_LIBERTY),--lib $(lib)) --remove-port $(EQUIVALENCE_REMOVED_PORTS) \
	    --findings $(REVB_EQUIVALENCE_DIR)/reference_$*.findings --threads $(REVB_THREADS) -o $@ \
	    $(filter-out +%,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(REVB_DIR)/steps/rtl_$*/files.f 2>/dev/null)) \
	    > $(REVB_EQUIVALENCE_DIR)/logs/reference_$*.log 2>&1 || { rm -f $@; tail -20 $(REVB_EQUIVALENCE_DIR)/logs/reference_$*.log; exit 1; }
	@if grep -q '^stop' $(REVB_EQUIVALENCE_DIR)/reference_$*.findings; then \
	    rm -f $@; grep '^stop' $(REVB_EQUIVALENCE_DIR)/reference_$*.findings; exit 1; fi

# candidates: the netlists of the step databases, of the routed rev B and of rev A, without the scan outputs
define revb_candidate
	@mkdir -p $(REVB_EQUIVALENCE_INPUTS) $(REVB_EQUIVALENCE_DIR)/logs
	INPUT_DB=$(1) OUTPUT_VERILOG=$(REVB_EQUIVALENCE_DIR)/$(2)_full.v CANDIDATE_VERILOG=$(REVB_EQUIVALENCE_INPUTS)/$(2).v \
	    REMOVED_PORTS='$(EQUIVALENCE_REMOVED_PORTS)*' $(ROUTER) -no_init -no_splash -threads $(REVB_THREADS) -exit \
	    tests/equivalence/netlist.tcl > $(REVB_EQUIVALENCE_DIR)/logs/$(2).log 2>&1 \
	    || { rm -f $(REVB_EQUIVALENCE_INPUTS)/$(2).v; tail -20 $(REVB_EQUIVALENCE_DIR)/logs/$(2).log; exit 1; }
endef

$(REVB_EQUIVALENCE_INPUTS)/step_%.v: $(REVB_DIR)/steps/%.odb tests/equivalence/netlist.tcl
	$(call revb_candidate,$<,step_$*)

$(REVB_EQUIVALENCE_INPUTS)/revb.v: $(REVB_DIR)/6_final.odb tests/equivalence/netlist.tcl
	$(call revb_candidate,$<,revb)

$(REVB_EQUIVALENCE_INPUTS)/reva.v: $(REVA_DIR)/6_final.odb tests/equivalence/netlist.tcl
	$(call revb_candidate,$<,reva)

# job NAME with reference and candidate
define revb_job
	@mkdir -p $(REVB_EQUIVALENCE_RUN_DIR)
	@libraries=$$(printf "'%s', " $(EQUIVALENCE_LIBERTY)); \
	sed -e 's|@REFERENCE@|$(2)|g' -e 's|@CANDIDATE@|$(3)|' -e 's|@TOP@|$(DESIGN_TOP)|' \
	    -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@THREADS@|$(REVB_THREADS)|' \
	    -e 's|@WALL@|$(REVB_EQUIVALENCE_WALL_S)|' -e 's|@NAME@|$(1)|' tools/revb_equivalence_job.yaml \
	    > $(REVB_EQUIVALENCE_RUN_DIR)/$(1).yaml
	@rm -f $(REVB_EQUIVALENCE_RUN_DIR)/$(1).json $(REVB_EQUIVALENCE_RUN_DIR)/$(1).log
	@(cd $$(realpath $(REVB_EQUIVALENCE_RUN_DIR)) && $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1)
endef

# Only exit status 0 is a proof; 1 is a difference and 2 no answer.
define revb_proof
	@$(call revb_job,$(1),$(2),$(3)); status=$$?; \
	    grep -h 'Verdict' $(REVB_EQUIVALENCE_RUN_DIR)/$(1).out | tail -1; \
	    if [ $$status -ne 0 ]; then echo "revb-equivalence: $(1) FAIL, exit status $$status, see $(REVB_EQUIVALENCE_RUN_DIR)/$(1).out"; exit 1; fi; \
	    echo "revb-equivalence: $(1) PASS, $(3) equals $(2)"
endef

REVB_STEP_PROOFS = $(foreach step,$(REVB_STEPS),revb-equivalence-step-$(step))

.PHONY: $(REVB_STEP_PROOFS)

revb-equivalence-steps: $(REVB_STEP_PROOFS)

$(REVB_STEP_PROOFS): revb-equivalence-step-%: $(REVB_EQUIVALENCE_INPUTS)/reference_%.v $(REVB_EQUIVALENCE_INPUTS)/step_%.v
	$(call revb_proof,step_$*,reference_$*.v,step_$*.v)

revb-equivalence: $(REVB_EQUIVALENCE_INPUTS)/reference_$(lastword $(REVB_STEPS)).v $(REVB_EQUIVALENCE_INPUTS)/revb.v
	$(call revb_proof,revb,reference_$(lastword $(REVB_STEPS)).v,revb.v)

# passes only if rev A's own layout is found unequal to the patched RTL (exit status 1)
revb-equivalence-bad: $(REVB_EQUIVALENCE_INPUTS)/reference_$(lastword $(REVB_STEPS)).v $(REVB_EQUIVALENCE_INPUTS)/reva.v
	@$(call revb_job,reva,reference_$(lastword $(REVB_STEPS)).v,reva.v); status=$$?; \
	    grep -h 'Verdict\|Found difference' $(REVB_EQUIVALENCE_RUN_DIR)/reva.out | tail -2; \
	    case $$status in \
	    1) echo "revb-equivalence-bad: rev A's layout was found unequal to the rev B RTL, as it must be";; \
	    0) echo "revb-equivalence-bad: FAIL, rev A's layout was proved equal to the rev B RTL"; exit 1;; \
	    *) echo "revb-equivalence-bad: FAIL, exit status $$status, no answer"; exit 1;; \
	    esac
