# equivalence of rev C's layout netlists with the patched RTL
# Include after revc/revc.mk. Each step n proves rev B's database with the first n changes against the RTL
# with rev B's patches and the first n of rev C's, and revc-equivalence proves the routed rev C against the
# whole patch set. The SRAMs are black boxes, compared at their pins. The job file is rev B's.
REVC_EQUIVALENCE_DIR ?= $(REVC_DIR)/equivalence
REVC_EQUIVALENCE_RUN_DIR = $(REVC_EQUIVALENCE_DIR)/run
REVC_EQUIVALENCE_INPUTS = $(REVC_EQUIVALENCE_RUN_DIR)/inputs
REVC_EQUIVALENCE_WALL_S ?= 1200

.PHONY: revc-equivalence revc-equivalence-steps revc-equivalence-bad

# references: the RTL with the first n patches
$(REVC_EQUIVALENCE_INPUTS)/reference_%.v: $(REVC_DIR)/steps/rtl_%/files.f tools/revc_equivalence.mk
	@mkdir -p $(REVC_EQUIVALENCE_INPUTS) $(REVC_EQUIVALENCE_DIR)/logs
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIVALENCE_LIBERTY),--lib $(lib)) --remove-port $(EQUIVALENCE_REMOVED_PORTS) \
	    --findings $(REVC_EQUIVALENCE_DIR)/reference_$*.findings --threads $(REVC_THREADS) -o $@ \
	    $(filter-out +%,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(REVC_DIR)/steps/rtl_$*/files.f 2>/dev/null)) \
	    > $(REVC_EQUIVALENCE_DIR)/logs/reference_$*.log 2>&1 || { rm -f $@; tail -20 $(REVC_EQUIVALENCE_DIR)/logs/reference_$*.log; exit 1; }
	@if grep -q '^stop' $(REVC_EQUIVALENCE_DIR)/reference_$*.findings; then \
	    rm -f $@; grep '^stop' $(REVC_EQUIVALENCE_DIR)/reference_$*.findings; exit 1; fi

# candidates: the netlists of the step databases, of the routed rev C and of rev B, without the scan outputs
define revc_candidate
	@mkdir -p $(REVC_EQUIVALENCE_INPUTS) $(REVC_EQUIVALENCE_DIR)/logs
	INPUT_DB=$(1) OUTPUT_VERILOG=$(REVC_EQUIVALENCE_DIR)/$(2)_full.v CANDIDATE_VERILOG=$(REVC_EQUIVALENCE_INPUTS)/$(2).v \
	    REMOVED_PORTS='$(EQUIVALENCE_REMOVED_PORTS)*' $(ROUTER) -no_init -no_splash -threads $(REVC_THREADS) -exit \
	    tests/equivalence/netlist.tcl > $(REVC_EQUIVALENCE_DIR)/logs/$(2).log 2>&1 \
	    || { rm -f $(REVC_EQUIVALENCE_INPUTS)/$(2).v; tail -20 $(REVC_EQUIVALENCE_DIR)/logs/$(2).log; exit 1; }
endef

$(REVC_EQUIVALENCE_INPUTS)/step_%.v: $(REVC_DIR)/steps/%.odb tests/equivalence/netlist.tcl
	$(call revc_candidate,$<,step_$*)

$(REVC_EQUIVALENCE_INPUTS)/revc.v: $(REVC_DIR)/6_final.odb tests/equivalence/netlist.tcl
	$(call revc_candidate,$<,revc)

$(REVC_EQUIVALENCE_INPUTS)/revb.v: $(REVB_DIR)/6_final.odb tests/equivalence/netlist.tcl
	$(call revc_candidate,$<,revb)

# job NAME with reference and candidate
define revc_job
	@mkdir -p $(REVC_EQUIVALENCE_RUN_DIR)
	@libraries=$$(printf "'%s', " $(EQUIVALENCE_LIBERTY)); \
	sed -e 's|@REFERENCE@|$(2)|g' -e 's|@CANDIDATE@|$(3)|' -e 's|@TOP@|$(DESIGN_TOP)|' \
	    -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@THREADS@|$(REVC_THREADS)|' \
	    -e 's|@WALL@|$(REVC_EQUIVALENCE_WALL_S)|' -e 's|@NAME@|$(1)|' tools/revb_equivalence_job.yaml \
	    > $(REVC_EQUIVALENCE_RUN_DIR)/$(1).yaml
	@rm -f $(REVC_EQUIVALENCE_RUN_DIR)/$(1).json $(REVC_EQUIVALENCE_RUN_DIR)/$(1).log
	@(cd $$(realpath $(REVC_EQUIVALENCE_RUN_DIR)) && $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1)
endef

# Only exit status 0 is a proof; 1 is a difference and 2 no answer.
define revc_proof
	@$(call revc_job,$(1),$(2),$(3)); status=$$?; \
	    grep -h 'Verdict' $(REVC_EQUIVALENCE_RUN_DIR)/$(1).out | tail -1; \
	    if [ $$status -ne 0 ]; then echo "revc-equivalence: $(1) FAIL, exit status $$status, see $(REVC_EQUIVALENCE_RUN_DIR)/$(1).out"; exit 1; fi; \
	    echo "revc-equivalence: $(1) PASS, $(3) equals $(2)"
endef

REVC_STEP_PROOFS = $(foreach step,$(REVC_STEPS),revc-equivalence-step-$(step))

.PHONY: $(REVC_STEP_PROOFS)

revc-equivalence-steps: $(REVC_STEP_PROOFS)

$(REVC_STEP_PROOFS): revc-equivalence-step-%: $(REVC_EQUIVALENCE_INPUTS)/reference_%.v $(REVC_EQUIVALENCE_INPUTS)/step_%.v
	$(call revc_proof,step_$*,reference_$*.v,step_$*.v)

revc-equivalence: $(REVC_EQUIVALENCE_INPUTS)/reference_$(lastword $(REVC_STEPS)).v $(REVC_EQUIVALENCE_INPUTS)/revc.v
	$(call revc_proof,revc,reference_$(lastword $(REVC_STEPS)).v,revc.v)

# passes only if rev B's own layout is found unequal to the patched RTL (exit status 1)
revc-equivalence-bad: $(REVC_EQUIVALENCE_INPUTS)/reference_$(lastword $(REVC_STEPS)).v $(REVC_EQUIVALENCE_INPUTS)/revb.v
	@$(call revc_job,revb,reference_$(lastword $(REVC_STEPS)).v,revb.v); status=$$?; \
	    grep -h 'Verdict\|Found difference' $(REVC_EQUIVALENCE_RUN_DIR)/revb.out | tail -2; \
	    case $$status in \
	    1) echo "revc-equivalence-bad: rev B's layout was found unequal to the rev C RTL, as it must be";; \
	    0) echo "revc-equivalence-bad: FAIL, rev B's layout was proved equal to the rev C RTL"; exit 1;; \
	    *) echo "revc-equivalence-bad: FAIL, exit status $$status, no answer"; exit 1;; \
	    esac
