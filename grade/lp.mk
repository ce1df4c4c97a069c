# the low-power grade at 120 MHz, vltava_l2c_lp
# Revision 3 built anew: revision 3's patches on a copy of rtl/, through the same flow as rev A with rev A's
# constraints, inferred clock gates and the grade's power settings, in a folder of its own. Include after
# flow/flow.mk and rev3/rev3.mk.
LP_DIR ?= build/lp
LP_REVISION ?= 3
LP_PATCHES = $(call rev3_pick,$(LP_REVISION),$(REVB_PATCHES),$(REV3_PATCHES))
LP_RTL_DIR = $(LP_DIR)/rtl
LP_FILE_LIST = $(LP_RTL_DIR)/files.f
LP_DESIGN = design_lp.json
LP_CONFIG = signoff/vltava_l2c_lp.toml

# clock gates on every enabled bank of 8 flops or more, but for the lock check's registers, from the tag words
# and hit vector of the select stage to the decision register, which stay on the ungated tree, the ring node,
# whose 133 flops at 20 MHz would save under 0.1 mW and whose enables follow a port, and the stash port. The stash
# port's registers sit at the west end of the strip, the farthest sinks from the clock pin at the north centre, so
# a gate there puts its own delay on the tree's longest branch, and the tree builder delays every other branch to
# balance it: with them gated the tree came out 0.724 ns later than rev A's after the tree stage, 18 to 24 levels
# deep, and without them 0.018 ns later, 13 to 15 levels deep (run lp-04)
LP_GATE_EXCEPT = u_tag_pipe/word* u_tag_pipe/hit* u_tag_pipe/select_* u_tag_pipe/pending* u_tag_pipe/decision* \
    u_ring_node/* u_stash_port/*

# the tree's skew bound: at 0.2 ns the tree builder delayed every branch by about 1.1 ns to balance the gated
# ones, and at 0.25, 0.3 and 0.35 ns it built the same tree, 0.08 ns ahead of rev A's (run lp-02)
LP_MAX_SKEW = 0.25

# power recovery on the routed block: cells are made smaller where setup keeps 0.3 ns, off the paths within
# 0.6 ns of that. At 0.05 ns the routed block came out at -0.019 ns (run lp-03), and at 0.15 ns revision 3's came
# out at -0.009 ns, 0.16 ns under recovery's estimate on a long net into a check macro (run rev3-02).
LP_RECOVERY_MARGIN = 0.3

LP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_DIR) REPORTS_DIR=$(LP_DIR)/reports \
    RTL_FILE_LIST=$(LP_FILE_LIST) RTL_SOURCES='$$(sort $$(wildcard $(LP_RTL_DIR)/*.sv))' \
    CLOCK_GATING=1 CLOCK_GATE_BITS=8 CLOCK_GATE_EXCEPT='$(LP_GATE_EXCEPT)' CTS_MAX_SKEW=$(LP_MAX_SKEW) \
    POWER_RECOVERY=1 RECOVERY_SETUP_MARGIN=$(LP_RECOVERY_MARGIN) CLOCK_INSERTION_TARGET=$(REVA_TREE_INSERTION) \
    DFT_DIR=$(LP_DIR)/dft FLOORPLAN_CHECK_DIR=$(LP_DIR)/floorplan-check

.PHONY: lp-rtl lp-synth lp-place lp-cts lp-route lp-finish lp-ci lp-early lp-signoff

lp-rtl: $(LP_FILE_LIST)

# the copy is made by the outer make alone, whose RTL_FILE_LIST is rev A's
ifneq ($(RTL_FILE_LIST),$(LP_FILE_LIST))
$(LP_FILE_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(LP_PATCHES)
	$(call patched_rtl,$(LP_RTL_DIR),$(LP_PATCHES))
endif

lp-synth: $(LP_FILE_LIST)
	$(LP_MAKE) synth

lp-place: $(LP_FILE_LIST)
	$(LP_MAKE) place

lp-cts: $(LP_FILE_LIST)
	$(LP_MAKE) cts

lp-route: $(LP_FILE_LIST)
	$(LP_MAKE) route

lp-finish: $(LP_FILE_LIST)
	$(LP_MAKE) finish $(LP_DIR)/feed_points.toml

ifneq ($(FLOW_DIR),$(LP_DIR))
$(addprefix $(LP_DIR)/6_final.,odb def gds v): | lp-finish
	@test -f $@
endif

# the grade's checks through global placement, in each of its modes
lp-ci: $(LP_FILE_LIST)
	$(LP_MAKE) flow-ci

# the CI flow's last netlist against the grade's RTL, its clock gates proved as enables
.PHONY: lp-equivalence lp-equivalence-bad
lp-equivalence: $(LP_FILE_LIST)
	$(LP_MAKE) EQUIVALENCE_DIR=$(LP_DIR)/equivalence equivalence

# a changed gate and a clock gate held open, each of which must be found unequal
lp-equivalence-bad: $(LP_FILE_LIST)
	$(LP_MAKE) EQUIVALENCE_DIR=$(LP_DIR)/equivalence equivalence-bad equivalence-gate-bad

# constraints and taps of the grade on its globally placed layout
lp-early: $(LP_FILE_LIST)
	$(LP_MAKE) $(LP_DIR)/3_1_global.odb
	signoff run $(LP_CONFIG) --early $(LP_DIR)/3_1_global.def --out $(LP_DIR)/early

# the grade's sign-off, beside rev A's layout for its [frozen] table
lp-signoff: lp-finish $(LP_DIR)/6_final.gds
	signoff run $(LP_CONFIG) -j $(THREADS) -D reva=$(REVA_DIR) -D lp=$(LP_DIR)

# worst path of each class at placement and on the final layout
.PHONY: lp-classes lp-reset-paths lp-checks lp-supply lp-supply-bad lp-clock lp-clock-bad lp-lock lp-lock-bad
lp-classes: $(LP_FILE_LIST)
	$(LP_MAKE) path-classes

# reset pins to their synchronizers on the final layout
lp-reset-paths: $(LP_FILE_LIST)
	$(LP_MAKE) reset-paths

# floorplan, scan, spare-cell, reset and layer checks on the routed grade, as make signoff runs them on rev A, the
# scan, reset and layer checks each with its failing case, and the shift with every clock gate's enable held low,
# with a gate's test enable tied low that must fail it
lp-checks: $(LP_FILE_LIST)
	$(LP_MAKE) SCAN_STAGE=6_final SPARES_DEF=$(LP_DIR)/6_final.def floorplan-check scan-sim scan-sim-broken \
	    scan-sim-gated scan-sim-gated-broken reset-sim reset-sim-withheld spares-check gds-layers-check gds-layers-check-bad

# supply pins and feed points, which [frozen] leaves out, the same as rev A's
lp-supply: $(REVA_DIR)/6_final.def $(LP_DIR)/6_final.def scripts/compare_supply
	python3 scripts/compare_supply $(REVA_DIR)/6_final.def $(LP_DIR)/6_final.def

# the VDD pin and one of its stripes moved by a TopMetal1 pitch; passes only if the comparison then fails
lp-supply-bad: $(REVA_DIR)/6_final.def $(LP_DIR)/6_final.def scripts/compare_supply tests/cases/move_supply_pin.py
	@mkdir -p $(LP_DIR)/cases
	python3 tests/cases/move_supply_pin.py $(LP_DIR)/6_final.def $(LP_DIR)/cases/6_final_moved_supply.def
	@python3 scripts/compare_supply $(REVA_DIR)/6_final.def $(LP_DIR)/cases/6_final_moved_supply.def \
	    > $(LP_DIR)/cases/compare_supply.log; status=$$?; \
	    { grep -m1 'FAIL supply' $(LP_DIR)/cases/compare_supply.log; grep -m1 'FAIL feed' $(LP_DIR)/cases/compare_supply.log; \
	      tail -1 $(LP_DIR)/cases/compare_supply.log; } | sed 's/^/broken input, failing as it must: /'; \
	    case $$status in \
	    1) grep -q 'FAIL supply pin shape VDD' $(LP_DIR)/cases/compare_supply.log && \
	       grep -q 'FAIL feed point VDD' $(LP_DIR)/cases/compare_supply.log || \
	       { echo "lp-supply-bad: FAIL, the moved pin or its feed points were not named"; exit 1; }; \
	       echo "lp-supply-bad: the moved supply pin and its feed points were found";; \
	    *) echo "lp-supply-bad: FAIL, the comparison gave status $$status"; exit 1;; \
	    esac

# clock insertion delay of clk, mean at the registers gated and ungated together, within 0.15 ns of rev A's at both
# corners
LP_CLOCK_TOLERANCE_NS = 0.15

lp-clock: $(REVA_DIR)/6_final.odb $(LP_DIR)/6_final.odb scripts/compare_insertion
	@grep -E '^clk +(gated|ungated) |^gating check' $(LP_DIR)/reports/6_final_clocks.txt
	python3 scripts/compare_insertion --tolerance $(LP_CLOCK_TOLERANCE_NS) \
	    $(REVA_DIR)/reports/6_final_clocks.txt $(LP_DIR)/reports/6_final_clocks.txt

# the slow mean made 0.4 ns earlier in a copy of the grade's report; passes only if the comparison then fails
lp-clock-bad: $(REVA_DIR)/6_final.odb $(LP_DIR)/6_final.odb scripts/compare_insertion tests/cases/shift_clock_mean.py
	@mkdir -p $(LP_DIR)/cases
	python3 tests/cases/shift_clock_mean.py $(LP_DIR)/reports/6_final_clocks.txt $(LP_DIR)/cases/6_final_clocks_early.txt -0.4
	@python3 scripts/compare_insertion --tolerance $(LP_CLOCK_TOLERANCE_NS) $(REVA_DIR)/reports/6_final_clocks.txt \
	    $(LP_DIR)/cases/6_final_clocks_early.txt > $(LP_DIR)/cases/compare_insertion.log; status=$$?; \
	    sed 's/^/broken input: /' $(LP_DIR)/cases/compare_insertion.log; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL clk slow_late' $(LP_DIR)/cases/compare_insertion.log; then \
	        echo "lp-clock-bad: the early tree was found"; \
	    else echo "lp-clock-bad: FAIL, the comparison gave status $$status"; exit 1; fi

# the lock check's slack after every stage that changes cells, at least 2 ns (R5)
LP_CELL_STAGES = 3_3_place 4_cts 5_1_groute 5_2_route 5_2_power 5_3_hold 6_final

lp-lock: $(LP_DIR)/6_final.odb scripts/check_lock_margin
	@status=0; for stage in $(LP_CELL_STAGES); do \
	    printf '%-10s ' $$stage; python3 scripts/check_lock_margin $(LP_DIR)/reports/$${stage}_summary.txt | head -1; \
	    python3 scripts/check_lock_margin $(LP_DIR)/reports/$${stage}_summary.txt > /dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "lp-lock: FAIL"; exit 1; fi; echo "lp-lock: LOCK MARGIN PASS after every stage"

# the final stage's report with the lock check cut to 1.9 ns; passes only if the check then fails
lp-lock-bad: $(LP_DIR)/6_final.odb
	$(LP_MAKE) LOCK_SUMMARY=$(LP_DIR)/reports/6_final_summary.txt lock-margin-check-bad

# the flow's own power report of the workload, by group and by unit: on the tree stage with placement estimates,
# and on the final layout with its extracted parasitics; the broken inputs must fail it
.PHONY: lp-power-cts lp-power lp-power-bad lp-power-units
lp-power-cts: lp-cts
	$(LP_MAKE) POWER_DESIGN=$(LP_DESIGN) POWER_STAGE=4_cts power-report

lp-power: lp-finish
	$(LP_MAKE) POWER_DESIGN=$(LP_DESIGN) POWER_STAGE=6_final power-report

lp-power-bad: $(LP_FILE_LIST)
	$(LP_MAKE) POWER_DESIGN=$(LP_DESIGN) POWER_STAGE=4_cts power-report-bad power-sim-bad

# the sign-off run's power of each instance, grouped as the flow's report groups it
lp-power-units:
	$(LP_MAKE) POWER_STAGE=6_final POWER_SIGNOFF_DIR=build/signoff/vltava_l2c_lp power-units
