# rev C, the second metal-only respin, on rev B's routed database
# Rev C is rev B with the revision field reading 2: revc/03_revision.patch applies after rev B's to a copy of rtl/,
# and its change script runs on rev B's routed database in REVB_DIR. Rev A's and rev B's RTL, patches, scripts and
# databases stay as they are. The change flow, its procedures and the routing of the touched nets are rev B's own
# (eco/apply.tcl, eco/procs.tcl, eco/route.tcl), read unchanged. Include after eco/eco.mk.
# The mends of errata E1 and E3 in spare cells (revc/01_ring_answer.patch, revc/ring_answer.tcl,
# revc/02_tag_address.patch, revc/tag_address.tcl, the E1 and E3 parts of revc/find_nets.py) and of E2
# (revc/e2/) are in rtl/ now, so that no level needs them; they run at commit d3363ab, before rtl/ took the mends.
REVC_DIR ?= build/revc
REVC_THREADS ?= 4
REVC_PATCHES ?= revc/03_revision.patch
REVC_CHANGES = revc/revision.tcl
REVC_RTL_DIR = $(REVC_DIR)/rtl
REVC_FILE_LIST = $(REVC_RTL_DIR)/files.f
REVC_ECO_COMMON = eco/apply.tcl eco/procs.tcl revc/procs.tcl flow/setup.tcl flow/procs.tcl $(CONSTRAINTS) $(REVC_DIR)/eco_nets.tcl
REVC_LOGS = $(REVC_DIR)/logs
REVC_REPORTS = $(REVC_DIR)/reports

.PHONY: revc revc-rtl revc-synth revc-route revc-timing revc-gds revc-steps revc-compare revc-compare-bad revc-signoff

# everything of rev C but the sign-off run: layout, GDS, the layer comparisons, synthesis of the patches and
# the proofs, each with its failing case
revc: revc-timing revc-gds revc-compare revc-compare-bad revc-synth $(REVC_REPORTS)/revb_summary.txt \
      revc-equivalence-steps revc-equivalence revc-equivalence-bad

revc-rtl: $(REVC_FILE_LIST)
revc-synth: $(REVC_DIR)/synth/1_synth.v
revc-route: $(REVC_DIR)/6_final.odb
revc-gds: $(REVC_DIR)/6_final.gds

$(REVC_FILE_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(REVB_PATCHES) $(REVC_PATCHES)
	$(call patched_rtl,$(REVC_RTL_DIR),$(REVB_PATCHES) $(REVC_PATCHES))

# synthesis of the patched RTL, the netlist that sign-off's equivalence compares the layout with
$(REVC_DIR)/synth/1_synth.v: $(REVC_FILE_LIST) $(SYNTHESIS_SCRIPT) tools/tools.mk $(CONSTRAINTS)
	@mkdir -p $(REVC_DIR)/synth $(REVC_LOGS)
	RTL_FILE_LIST=$(REVC_FILE_LIST) RESULTS_DIR=$(REVC_DIR)/synth REPORTS_DIR=$(REVC_DIR)/synth THREADS=$(REVC_THREADS) \
	    $(SYNTHESIS_RUN) > $(REVC_LOGS)/1_synth.log 2>&1 || { rm -f $@; tail -20 $(REVC_LOGS)/1_synth.log; exit 1; }

# the nets of rev B that the change joins, found by function
REVC_FINDERS ?= revc/find_nets.py
REVC_FIND_CHANGES ?= revision

$(REVC_DIR)/eco_nets.tcl: $(REVB_DIR)/6_final.v $(REVC_FINDERS)
	@mkdir -p $(REVC_LOGS)
	@rm -f $@ $@.part*
	@for finder in $(REVC_FINDERS); do \
	    python3 $$finder --netlist $(REVB_DIR)/6_final.v --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	        --changes $(REVC_FIND_CHANGES) --out $@.part.$$(basename $$finder .py) > $(REVC_LOGS)/$$(basename $$finder .py).log 2>&1 \
	        || { tail -20 $(REVC_LOGS)/$$(basename $$finder .py).log; exit 1; }; \
	    grep -h '^find' $(REVC_LOGS)/$$(basename $$finder .py).log; \
	done
	@cat $(foreach finder,$(REVC_FINDERS),$@.part.$(basename $(notdir $(finder)))) > $@

# one router session: the changes, routing of the touched nets, the final views and extraction
$(REVC_DIR)/6_final.odb: $(REVB_DIR)/6_final.odb $(REVC_CHANGES) eco/route.tcl $(REVC_ECO_COMMON)
	@mkdir -p $(REVC_LOGS) $(REVC_REPORTS)
	@rm -f $@ $(REVC_DIR)/6_final.def $(REVC_DIR)/6_final.v $(REVC_DIR)/6_final.spef
	INPUT_DB=$(REVB_DIR)/6_final.odb ECO_NETS=$(REVC_DIR)/eco_nets.tcl ECO_CHANGES='$(REVC_CHANGES)' ECO_ROUTE=1 \
	    ECO_TOUCHED=$(REVC_DIR)/touched_nets.txt OUTPUT_DB=$@ OUTPUT_DEF=$(REVC_DIR)/6_final.def \
	    OUTPUT_VERILOG=$(REVC_DIR)/6_final.v OUTPUT_SPEF=$(REVC_DIR)/6_final.spef \
	    FLOW_DIR=$(REVC_DIR) REPORTS_DIR=$(REVC_REPORTS) \
	    $(ROUTER_RUN) eco/apply.tcl > $(REVC_LOGS)/6_final.log 2>&1 || { tail -20 $(REVC_LOGS)/6_final.log; exit 1; }
	@grep '^eco:' $(REVC_LOGS)/6_final.log

$(REVC_DIR)/6_final.odb: private THREADS = $(REVC_THREADS)

# the changed layout within rev A's limits: setup and hold slack at least 0 on the sign-off extraction, and
# no pin over its slew, capacitance or fanout limit
revc-timing: $(REVC_DIR)/6_final.odb scripts/check_eco_timing
	python3 scripts/check_eco_timing $(REVC_REPORTS)/eco_summary.txt $(REVC_REPORTS)/eco_limits.txt

# rev B's timing with the same extraction, for the comparison
$(REVC_REPORTS)/revb_summary.txt: $(REVB_DIR)/6_final.odb eco/timing.tcl flow/setup.tcl flow/procs.tcl $(CONSTRAINTS)
	@mkdir -p $(REVC_LOGS) $(REVC_REPORTS)
	INPUT_DB=$(REVB_DIR)/6_final.odb STAGE=revb OUTPUT_SPEF=$(REVC_DIR)/revb.spef FLOW_DIR=$(REVC_DIR) REPORTS_DIR=$(REVC_REPORTS) \
	    $(ROUTER_RUN) eco/timing.tcl > $(REVC_LOGS)/revb_timing.log 2>&1 || { tail -20 $(REVC_LOGS)/revb_timing.log; exit 1; }

$(REVC_REPORTS)/revb_summary.txt: private THREADS = $(REVC_THREADS)

# GDS: the merge as in rev A and rev B, and fill with rev A's base-layer fill, which rev B kept, as it is; only
# the metal fill is made anew, around the changed wires
$(REVC_DIR)/6_1_merged.gds: $(REVC_DIR)/6_final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(REVC_DIR)/6_final.def --top $(DESIGN_TOP) --lyt $(KLAYOUT_TECH) \
	    $(foreach lef,$(LEFS),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) --out $@ \
	    > $(REVC_LOGS)/6_1_merged.log 2>&1 || { tail -20 $(REVC_LOGS)/6_1_merged.log; exit 1; }

$(REVC_DIR)/6_final.gds: $(REVC_DIR)/6_1_merged.gds flow/gds_fill.py $(REVB_DIR)/6_final.gds
	$(PYTHON_EXE) flow/gds_fill.py --gds $< --def $(REVC_DIR)/6_final.def --top $(DESIGN_TOP) \
	    $(foreach macro,$(MACROS),--macro $(macro)) --jobs $(REVC_THREADS) --base-in $(REVB_DIR)/6_base_fill.gds \
	    --out $@ --base-out $(REVC_DIR)/6_base_fill.gds > $(REVC_LOGS)/6_final_fill.log 2>&1 \
	    || { rm -f $@; tail -20 $(REVC_LOGS)/6_final_fill.log; exit 1; }
	@grep '^gds_fill:' $(REVC_LOGS)/6_final_fill.log

# steps for the proofs: the first n changes on rev B's database, unrouted, and rev B's patches with the first
# n of rev C's; rev C has one
REVC_STEPS = 1
REVC_STEP_DBS = $(foreach step,$(REVC_STEPS),$(REVC_DIR)/steps/$(step).odb)
REVC_STEP_LISTS = $(foreach step,$(REVC_STEPS),$(REVC_DIR)/steps/rtl_$(step)/files.f)

revc-steps: $(REVC_STEP_DBS) $(REVC_STEP_LISTS)

$(REVC_DIR)/steps/%.odb: $(REVB_DIR)/6_final.odb $(REVC_CHANGES) $(REVC_ECO_COMMON)
	@mkdir -p $(REVC_DIR)/steps $(REVC_LOGS)
	INPUT_DB=$(REVB_DIR)/6_final.odb ECO_NETS=$(REVC_DIR)/eco_nets.tcl ECO_CHANGES='$(wordlist 1,$*,$(REVC_CHANGES))' \
	    ECO_TOUCHED=$(REVC_DIR)/steps/$*_touched_nets.txt OUTPUT_DB=$@ FLOW_DIR=$(REVC_DIR) REPORTS_DIR=$(REVC_REPORTS) \
	    $(ROUTER_RUN) eco/apply.tcl > $(REVC_LOGS)/step_$*.log 2>&1 || { tail -20 $(REVC_LOGS)/step_$*.log; exit 1; }

$(REVC_STEP_DBS): private THREADS = $(REVC_THREADS)

$(REVC_DIR)/steps/rtl_%/files.f: $(RTL_FILE_LIST) $(RTL_SOURCES) $(REVB_PATCHES) $(REVC_PATCHES)
	$(call patched_rtl,$(REVC_DIR)/steps/rtl_$*,$(REVB_PATCHES) $(wordlist 1,$*,$(REVC_PATCHES)))

# every layer below Metal1, fill included, the same as rev A's and as rev B's
revc-compare: $(REVA_DIR)/6_final.gds $(REVB_DIR)/6_final.gds $(REVC_DIR)/6_final.gds scripts/compare_base_layers
	@mkdir -p $(REVC_REPORTS)
	@status=0; for other in reva:$(REVA_DIR) revb:$(REVB_DIR); do name=$${other%%:*}; dir=$${other#*:}; \
	    $(PYTHON_EXE) scripts/compare_base_layers --map $(REVB_LAYER_MAP) --top $(DESIGN_TOP) \
	        $$dir/6_final.gds $(REVC_DIR)/6_final.gds > $(REVC_REPORTS)/compare_base_layers_$$name.txt || status=1; \
	    echo "rev C against $$name:"; cat $(REVC_REPORTS)/compare_base_layers_$$name.txt; done; exit $$status

# passes only if the comparison with rev B finds the one base-fill shape moved in a copy of rev C's GDS
$(REVC_DIR)/cases/6_final_moved_fill.gds: $(REVC_DIR)/6_final.gds tests/cases/move_base_fill.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/move_base_fill.py --top $(DESIGN_TOP) $< $@

revc-compare-bad: $(REVB_DIR)/6_final.gds $(REVC_DIR)/cases/6_final_moved_fill.gds scripts/compare_base_layers
	@mkdir -p $(REVC_REPORTS)
	@$(PYTHON_EXE) scripts/compare_base_layers --map $(REVB_LAYER_MAP) --top $(DESIGN_TOP) \
	    $(REVB_DIR)/6_final.gds $(REVC_DIR)/cases/6_final_moved_fill.gds > $(REVC_REPORTS)/compare_base_layers_bad.txt; \
	    status=$$?; tail -3 $(REVC_REPORTS)/compare_base_layers_bad.txt; \
	    case $$status in \
	    1) echo "revc-compare-bad: the moved fill shape was found, as it must be";; \
	    0) echo "revc-compare-bad: FAIL, the moved fill shape was not found"; exit 1;; \
	    *) echo "revc-compare-bad: FAIL, the comparison could not run (status $$status)"; exit 1;; \
	    esac

# sign-off of rev C with rev A's limits and its own [frozen] table against rev B's layout
revc-signoff: revc-gds revc-synth
	signoff run signoff/vltava_l2c_revc.toml -j $(REVC_THREADS) -D revb=$(REVB_DIR) -D revc=$(REVC_DIR)

# equivalence of the changes with the patches
include tools/revc_equivalence.mk
