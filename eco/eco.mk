# rev B, the metal-only respin of rev A
# The patches in eco/ apply in name order to a copy of rtl/, which gets its own file list. The change scripts
# run in the same order on rev A's routed database in REVA_DIR. Rev A's RTL, scripts and database stay as they
# are. Include after flow/flow.mk.
REVA_DIR ?= build/flow
REVB_DIR ?= build/revb
REVB_THREADS ?= 4
REVB_PATCHES = $(sort $(wildcard eco/*.patch))
REVB_CHANGES = eco/lock_limit.tcl eco/fell_back.tcl eco/revision.tcl
REVB_RTL_DIR = $(REVB_DIR)/rtl
REVB_FILE_LIST = $(REVB_RTL_DIR)/files.f
REVB_ECO_COMMON = eco/apply.tcl eco/procs.tcl flow/setup.tcl flow/procs.tcl $(CONSTRAINTS) $(REVB_DIR)/eco_nets.tcl
REVB_LOGS = $(REVB_DIR)/logs
REVB_REPORTS = $(REVB_DIR)/reports

.PHONY: revb revb-rtl revb-synth revb-route revb-timing revb-gds revb-steps revb-compare revb-compare-bad revb-signoff

# everything of rev B but the sign-off run: layout, GDS, the layer comparison, synthesis of the patches and the
# proofs, each with its failing case
revb: revb-timing revb-gds revb-compare revb-compare-bad revb-synth $(REVB_REPORTS)/reva_summary.txt \
      revb-equivalence-steps revb-equivalence revb-equivalence-bad

revb-rtl: $(REVB_FILE_LIST)
revb-synth: $(REVB_DIR)/synth/1_synth.v
revb-route: $(REVB_DIR)/6_final.odb
revb-gds: $(REVB_DIR)/6_final.gds

# patched RTL: a list of patches, in order, on a copy of rtl/ in a folder, with its own file list
# Patches apply strictly (no fuzz), so that one that no longer fits rtl/ stops the build.
define patched_rtl
	@rm -rf $(1) $(1).new
	@mkdir -p $(1).new/rtl
	@cp $(RTL_SOURCES) $(1).new/rtl/
	@for patch in $(2); do \
	    echo "patch: $$patch"; \
	    patch -s -p1 -F0 --no-backup-if-mismatch -d $(1).new < $$patch || { rm -rf $(1).new; exit 1; }; \
	done
	@sed -e 's,\(^\|+\)rtl/,\1$(1)/,g' $(RTL_FILE_LIST) > $(1).new/rtl/files.f
	@mv $(1).new/rtl $(1)
	@rm -rf $(1).new
endef

$(REVB_FILE_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(REVB_PATCHES)
	$(call patched_rtl,$(REVB_RTL_DIR),$(REVB_PATCHES))

# synthesis of the patched RTL, the netlist that sign-off's equivalence compares the layout with
$(REVB_DIR)/synth/1_synth.v: $(REVB_FILE_LIST) $(SYNTHESIS_SCRIPT) tools/tools.mk $(CONSTRAINTS)
	@mkdir -p $(REVB_DIR)/synth $(REVB_LOGS)
	RTL_FILE_LIST=$(REVB_FILE_LIST) RESULTS_DIR=$(REVB_DIR)/synth REPORTS_DIR=$(REVB_DIR)/synth THREADS=$(REVB_THREADS) \
	    $(SYNTHESIS_RUN) > $(REVB_LOGS)/1_synth.log 2>&1 || { rm -f $@; tail -20 $(REVB_LOGS)/1_synth.log; exit 1; }

# the nets of rev A that the changes join, found by function
$(REVB_DIR)/eco_nets.tcl: $(REVA_DIR)/6_final.v eco/find_nets.py
	@mkdir -p $(REVB_LOGS)
	python3 eco/find_nets.py --netlist $(REVA_DIR)/6_final.v --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --out $@ > $(REVB_LOGS)/eco_nets.log 2>&1 || { rm -f $@; tail -20 $(REVB_LOGS)/eco_nets.log; exit 1; }
	@grep '^find_nets:' $(REVB_LOGS)/eco_nets.log

# one router session: the changes, routing of the touched nets, the final views and extraction
$(REVB_DIR)/6_final.odb: $(REVA_DIR)/6_final.odb $(REVB_CHANGES) eco/route.tcl $(REVB_ECO_COMMON)
	@mkdir -p $(REVB_LOGS) $(REVB_REPORTS)
	@rm -f $@ $(REVB_DIR)/6_final.def $(REVB_DIR)/6_final.v $(REVB_DIR)/6_final.spef
	INPUT_DB=$(REVA_DIR)/6_final.odb ECO_NETS=$(REVB_DIR)/eco_nets.tcl ECO_CHANGES='$(REVB_CHANGES)' ECO_ROUTE=1 \
	    ECO_TOUCHED=$(REVB_DIR)/touched_nets.txt OUTPUT_DB=$@ OUTPUT_DEF=$(REVB_DIR)/6_final.def \
	    OUTPUT_VERILOG=$(REVB_DIR)/6_final.v OUTPUT_SPEF=$(REVB_DIR)/6_final.spef \
	    FLOW_DIR=$(REVB_DIR) REPORTS_DIR=$(REVB_REPORTS) \
	    $(ROUTER_RUN) eco/apply.tcl > $(REVB_LOGS)/6_final.log 2>&1 || { tail -20 $(REVB_LOGS)/6_final.log; exit 1; }
	@grep '^eco:' $(REVB_LOGS)/6_final.log

$(REVB_DIR)/6_final.odb: private THREADS = $(REVB_THREADS)

# the changed layout within rev A's limits: setup and hold slack at least 0 on the sign-off extraction, and
# no pin over its slew, capacitance or fanout limit
revb-timing: $(REVB_DIR)/6_final.odb scripts/check_eco_timing
	python3 scripts/check_eco_timing $(REVB_REPORTS)/eco_summary.txt $(REVB_REPORTS)/eco_limits.txt

# rev A's timing with the same extraction, for the comparison
$(REVB_REPORTS)/reva_summary.txt: $(REVA_DIR)/6_final.odb eco/timing.tcl flow/setup.tcl flow/procs.tcl $(CONSTRAINTS)
	@mkdir -p $(REVB_LOGS) $(REVB_REPORTS)
	INPUT_DB=$(REVA_DIR)/6_final.odb STAGE=reva OUTPUT_SPEF=$(REVB_DIR)/reva.spef FLOW_DIR=$(REVB_DIR) REPORTS_DIR=$(REVB_REPORTS) \
	    $(ROUTER_RUN) eco/timing.tcl > $(REVB_LOGS)/reva_timing.log 2>&1 || { tail -20 $(REVB_LOGS)/reva_timing.log; exit 1; }

$(REVB_REPORTS)/reva_summary.txt: private THREADS = $(REVB_THREADS)

# GDS: the merge as in rev A, and fill with rev A's base-layer fill kept as it is; only the metal fill is
# made anew, around the changed wires
$(REVB_DIR)/6_1_merged.gds: $(REVB_DIR)/6_final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(REVB_DIR)/6_final.def --top $(DESIGN_TOP) --lyt $(KLAYOUT_TECH) \
	    $(foreach lef,$(LEFS),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) --out $@ \
	    > $(REVB_LOGS)/6_1_merged.log 2>&1 || { tail -20 $(REVB_LOGS)/6_1_merged.log; exit 1; }

$(REVB_DIR)/6_final.gds: $(REVB_DIR)/6_1_merged.gds flow/gds_fill.py $(REVA_DIR)/6_base_fill.gds
	$(PYTHON_EXE) flow/gds_fill.py --gds $< --def $(REVB_DIR)/6_final.def --top $(DESIGN_TOP) \
	    $(foreach macro,$(MACROS),--macro $(macro)) --jobs $(REVB_THREADS) --base-in $(REVA_DIR)/6_base_fill.gds \
	    --out $@ --base-out $(REVB_DIR)/6_base_fill.gds > $(REVB_LOGS)/6_final_fill.log 2>&1 \
	    || { rm -f $@; tail -20 $(REVB_LOGS)/6_final_fill.log; exit 1; }
	@grep '^gds_fill:' $(REVB_LOGS)/6_final_fill.log

# steps for the proofs: the first n changes on rev A's database, unrouted, and the first n patches
REVB_STEPS = 1 2 3
REVB_STEP_DBS = $(foreach step,$(REVB_STEPS),$(REVB_DIR)/steps/$(step).odb)
REVB_STEP_LISTS = $(foreach step,$(REVB_STEPS),$(REVB_DIR)/steps/rtl_$(step)/files.f)

revb-steps: $(REVB_STEP_DBS) $(REVB_STEP_LISTS)

$(REVB_DIR)/steps/%.odb: $(REVA_DIR)/6_final.odb $(REVB_CHANGES) $(REVB_ECO_COMMON)
	@mkdir -p $(REVB_DIR)/steps $(REVB_LOGS)
	INPUT_DB=$(REVA_DIR)/6_final.odb ECO_NETS=$(REVB_DIR)/eco_nets.tcl ECO_CHANGES='$(wordlist 1,$*,$(REVB_CHANGES))' \
	    ECO_TOUCHED=$(REVB_DIR)/steps/$*_touched_nets.txt OUTPUT_DB=$@ FLOW_DIR=$(REVB_DIR) REPORTS_DIR=$(REVB_REPORTS) \
	    $(ROUTER_RUN) eco/apply.tcl > $(REVB_LOGS)/step_$*.log 2>&1 || { tail -20 $(REVB_LOGS)/step_$*.log; exit 1; }

$(REVB_STEP_DBS): private THREADS = $(REVB_THREADS)

$(REVB_DIR)/steps/rtl_%/files.f: $(RTL_FILE_LIST) $(RTL_SOURCES) $(REVB_PATCHES)
	$(call patched_rtl,$(REVB_DIR)/steps/rtl_$*,$(wordlist 1,$*,$(REVB_PATCHES)))

# every layer below Metal1, fill included, the same in both revisions
REVB_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map

revb-compare: $(REVA_DIR)/6_final.gds $(REVB_DIR)/6_final.gds scripts/compare_base_layers
	@mkdir -p $(REVB_REPORTS)
	@$(PYTHON_EXE) scripts/compare_base_layers --map $(REVB_LAYER_MAP) --top $(DESIGN_TOP) \
	    $(REVA_DIR)/6_final.gds $(REVB_DIR)/6_final.gds > $(REVB_REPORTS)/compare_base_layers.txt; \
	    status=$$?; cat $(REVB_REPORTS)/compare_base_layers.txt; exit $$status

# passes only if the comparison finds the one base-fill shape moved in a copy of rev B's GDS
$(REVB_DIR)/cases/6_final_moved_fill.gds: $(REVB_DIR)/6_final.gds tests/cases/move_base_fill.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/move_base_fill.py --top $(DESIGN_TOP) $< $@

revb-compare-bad: $(REVA_DIR)/6_final.gds $(REVB_DIR)/cases/6_final_moved_fill.gds scripts/compare_base_layers
	@mkdir -p $(REVB_REPORTS)
	@$(PYTHON_EXE) scripts/compare_base_layers --map $(REVB_LAYER_MAP) --top $(DESIGN_TOP) \
	    $(REVA_DIR)/6_final.gds $(REVB_DIR)/cases/6_final_moved_fill.gds > $(REVB_REPORTS)/compare_base_layers_bad.txt; \
	    status=$$?; tail -3 $(REVB_REPORTS)/compare_base_layers_bad.txt; \
	    case $$status in \
	    1) echo "revb-compare-bad: the moved fill shape was found, as it must be";; \
	    0) echo "revb-compare-bad: FAIL, the moved fill shape was not found"; exit 1;; \
	    *) echo "revb-compare-bad: FAIL, the comparison could not run (status $$status)"; exit 1;; \
	    esac

# sign-off of rev B with rev A's limits and its own [frozen] table
revb-signoff: revb-gds revb-synth
	signoff run signoff/vltava_l2c_revb.toml -j $(REVB_THREADS) -D reva=$(REVA_DIR) -D revb=$(REVB_DIR)

# equivalence of the changes with the patches
include tools/revb_equivalence.mk
