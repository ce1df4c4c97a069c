# the 133 MHz grade, vltava_l2c_133
# Revision 3 built anew: revision 3's patches and then any timing-only patches of grade/, in name order, on a
# copy of rtl/, through the same flow as rev A with the grade's constraints and settings, in a folder of its own.
# Rev A's, rev B's and rev C's RTL, scripts and databases are left as they are. Include after flow/flow.mk and
# rev3/rev3.mk.
G133_DIR ?= build/g133
G133_REVISION ?= 3
G133_PATCHES = $(call rev3_pick,$(G133_REVISION),$(REVB_PATCHES),$(REV3_PATCHES)) $(sort $(wildcard grade/*.patch))
G133_RTL_DIR = $(G133_DIR)/rtl
G133_FILE_LIST = $(G133_RTL_DIR)/files.f
G133_DESIGN = design_133.json
G133_CONFIG = signoff/vltava_l2c_133.toml

# The grades' roots aim at rev A's mean clock arrival at the registers after its tree, at the slow corner on
# placement parasitics, of the layout that they were made against (run stash-02). Rev A's layout with the errata
# mended gives 2.767 ns there and 2.592 ns final, and the grades' final trees stay within 0.15 ns of it (run errata-01).
REVA_TREE_INSERTION = 2.810

# how far ahead of the registers the SRAMs are clocked, set from their read path at 7.5 ns, and the setup slack
# that repair aims for
G133_MACRO_ADVANCE ?= 0.5
G133_SETUP_MARGIN ?= 0.15

# The flow's stages, checks and views for the grade: the same makefile with the grade's folder, RTL, constraints
# and settings. Its stamps then hold the grade's own inputs, and RTL_SOURCES names the patched copy.
G133_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(G133_DIR) REPORTS_DIR=$(G133_DIR)/reports \
    RTL_FILE_LIST=$(G133_FILE_LIST) RTL_SOURCES='$$(sort $$(wildcard $(G133_RTL_DIR)/*.sv))' \
    FLOW_SDC=constraints/flow_133.sdc SIGNOFF_SDC='constraints/func_133.sdc constraints/shift_133.sdc' \
    MACRO_ADVANCE=$(G133_MACRO_ADVANCE) SETUP_MARGIN=$(G133_SETUP_MARGIN) CLOCK_INSERTION_TARGET=$(REVA_TREE_INSERTION) \
    DFT_DIR=$(G133_DIR)/dft FLOORPLAN_CHECK_DIR=$(G133_DIR)/floorplan-check

.PHONY: g133-rtl g133-synth g133-place g133-route g133-finish g133-classes g133-reset-paths g133-ci g133-equivalence g133-early g133-checks \
        g133-bench g133-bench-sweep g133-supply g133-supply-bad g133-clock g133-clock-bad g133-signoff

g133-rtl: $(G133_FILE_LIST)

# the copy is made by the outer make alone, whose RTL_FILE_LIST is rev A's
ifneq ($(RTL_FILE_LIST),$(G133_FILE_LIST))
$(G133_FILE_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(G133_PATCHES)
	$(call patched_rtl,$(G133_RTL_DIR),$(G133_PATCHES))
endif

g133-synth: $(G133_FILE_LIST)
	$(G133_MAKE) synth

g133-place: $(G133_FILE_LIST)
	$(G133_MAKE) place

g133-route: $(G133_FILE_LIST)
	$(G133_MAKE) route

g133-finish: $(G133_FILE_LIST)
	$(G133_MAKE) finish $(G133_DIR)/feed_points.toml

# the final layout for the hand-off and the comparisons, built by the grade's own make
ifneq ($(FLOW_DIR),$(G133_DIR))
$(addprefix $(G133_DIR)/6_final.,odb def gds v): | g133-finish
	@test -f $@
endif

# worst path of each class at placement and on the final layout
g133-classes: $(G133_FILE_LIST)
	$(G133_MAKE) path-classes

# reset pins to their synchronizers on the final layout
g133-reset-paths: $(G133_FILE_LIST)
	$(G133_MAKE) RESET_PATHS_SDC=constraints/func_133.sdc reset-paths

# the grade's checks through global placement, in each of its modes
g133-ci: $(G133_FILE_LIST)
	$(G133_MAKE) flow-ci

# the CI flow's last netlist against the grade's RTL
g133-equivalence: $(G133_FILE_LIST)
	$(G133_MAKE) EQUIVALENCE_DIR=$(G133_DIR)/equivalence equivalence

# constraints and taps of the grade on its globally placed layout
g133-early: $(G133_FILE_LIST)
	$(G133_MAKE) $(G133_DIR)/3_1_global.odb
	signoff run $(G133_CONFIG) --early $(G133_DIR)/3_1_global.def --out $(G133_DIR)/early

# floorplan, scan, spare-cell, reset and layer checks on the routed grade, as make signoff runs them on rev A, the
# scan, reset and layer checks each with its failing case
g133-checks: $(G133_FILE_LIST)
	$(G133_MAKE) SCAN_STAGE=6_final SPARES_DEF=$(G133_DIR)/6_final.def floorplan-check scan-sim scan-sim-broken \
	    reset-sim reset-sim-withheld spares-check gds-layers-check gds-layers-check-bad

# rev B's bench runs on the grade's RTL with clk at 7.5 ns, and the random run over many seeds
G133_BENCH = $(MAKE) --no-print-directory REVB_RTL_LIST=$(G133_FILE_LIST) REVB_DESIGN=$(G133_DESIGN) \
    REVB_BENCH_DIR=build/bench-133 REVB_PERIOD_NS=7.5 REVB_SWEEP_REVISION=3

g133-bench: $(G133_FILE_LIST)
	$(G133_BENCH) bench-revb

g133-bench-sweep: $(G133_FILE_LIST)
	$(G133_BENCH) bench-revb-sweep

# supply pins and feed points, which [frozen] leaves out, the same as rev A's
g133-supply: $(REVA_DIR)/6_final.def $(G133_DIR)/6_final.def scripts/compare_supply
	python3 scripts/compare_supply $(REVA_DIR)/6_final.def $(G133_DIR)/6_final.def

# the VDD pin and one of its stripes moved by a TopMetal1 pitch; passes only if the comparison then fails
g133-supply-bad: $(REVA_DIR)/6_final.def $(G133_DIR)/6_final.def scripts/compare_supply tests/cases/move_supply_pin.py
	@mkdir -p $(G133_DIR)/cases
	python3 tests/cases/move_supply_pin.py $(G133_DIR)/6_final.def $(G133_DIR)/cases/6_final_moved_supply.def
	@python3 scripts/compare_supply $(REVA_DIR)/6_final.def $(G133_DIR)/cases/6_final_moved_supply.def \
	    > $(G133_DIR)/cases/compare_supply.log; status=$$?; \
	    { grep -m1 'FAIL supply' $(G133_DIR)/cases/compare_supply.log; grep -m1 'FAIL feed' $(G133_DIR)/cases/compare_supply.log; \
	      tail -1 $(G133_DIR)/cases/compare_supply.log; } | sed 's/^/broken input, failing as it must: /'; \
	    case $$status in \
	    1) grep -q 'FAIL supply pin shape VDD' $(G133_DIR)/cases/compare_supply.log && \
	       grep -q 'FAIL feed point VDD' $(G133_DIR)/cases/compare_supply.log || \
	       { echo "g133-supply-bad: FAIL, the moved pin or its feed points were not named"; exit 1; }; \
	       echo "g133-supply-bad: the moved supply pin and its feed points were found";; \
	    *) echo "g133-supply-bad: FAIL, the comparison gave status $$status"; exit 1;; \
	    esac

# clock insertion delay of clk, mean at the registers, within 0.15 ns of rev A's at both corners
G133_CLOCK_TOLERANCE_NS = 0.15

g133-clock: $(REVA_DIR)/6_final.odb $(G133_DIR)/6_final.odb scripts/compare_insertion
	python3 scripts/compare_insertion --tolerance $(G133_CLOCK_TOLERANCE_NS) \
	    $(REVA_DIR)/reports/6_final_clocks.txt $(G133_DIR)/reports/6_final_clocks.txt

# the slow mean made 0.4 ns later in a copy of the grade's report; passes only if the comparison then fails
g133-clock-bad: $(REVA_DIR)/6_final.odb $(G133_DIR)/6_final.odb scripts/compare_insertion tests/cases/shift_clock_mean.py
	@mkdir -p $(G133_DIR)/cases
	python3 tests/cases/shift_clock_mean.py $(G133_DIR)/reports/6_final_clocks.txt $(G133_DIR)/cases/6_final_clocks_late.txt
	@python3 scripts/compare_insertion --tolerance $(G133_CLOCK_TOLERANCE_NS) $(REVA_DIR)/reports/6_final_clocks.txt \
	    $(G133_DIR)/cases/6_final_clocks_late.txt > $(G133_DIR)/cases/compare_insertion.log; status=$$?; \
	    sed 's/^/broken input: /' $(G133_DIR)/cases/compare_insertion.log; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL clk slow_late' $(G133_DIR)/cases/compare_insertion.log; then \
	        echo "g133-clock-bad: the late tree was found"; \
	    else echo "g133-clock-bad: FAIL, the comparison gave status $$status"; exit 1; fi

# the grade's sign-off, beside rev A's layout for its [frozen] table
g133-signoff: g133-finish $(G133_DIR)/6_final.gds
	signoff run $(G133_CONFIG) -j $(THREADS) -D reva=$(REVA_DIR) -D g133=$(G133_DIR)
