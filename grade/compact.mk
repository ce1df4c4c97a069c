# the compact derivative at 120 MHz, vltava_l2c_compact
# Revision 3 built anew: revision 3's patches on a copy of rtl/, through the same flow as rev A with rev A's
# constraints, in the chip's outline of 211 rows at rev A's width, in a folder of its own. Include after
# flow/flow.mk, flow/checks.mk and rev3/rev3.mk.
COMPACT_DIR ?= build/compact
COMPACT_REVISION ?= 3
COMPACT_PATCHES = $(call rev3_pick,$(COMPACT_REVISION),$(REVB_PATCHES),$(REV3_PATCHES))
COMPACT_RTL_DIR = $(COMPACT_DIR)/rtl
COMPACT_FILE_LIST = $(COMPACT_RTL_DIR)/files.f
COMPACT_DESIGN = design_compact.json
COMPACT_CONFIG = signoff/vltava_l2c_compact.toml
COMPACT_ROWS = 211

# the spare clusters' target grid allows for a snap of half a row and a little more to a legal spot (run compact-01)
COMPACT_SPARE_GRID_MARGIN = 2.5

# the stash path as a patch of 150 um at the west edge, and the tags in stacked pairs (run compact-01)
COMPACT_STASH_DEPTH = 150
COMPACT_TAG_PAIRS = stacked

# setup repaired a second time at global route, on the routes that the first repair's changes took in the
# crowded channel (run rev3-02)
COMPACT_ROUTE_REPAIR_PASSES = 2

COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_DIR) REPORTS_DIR=$(COMPACT_DIR)/reports \
    RTL_FILE_LIST=$(COMPACT_FILE_LIST) RTL_SOURCES='$$(sort $$(wildcard $(COMPACT_RTL_DIR)/*.sv))' \
    FLOORPLAN_ROWS=$(COMPACT_ROWS) PIN_ORDER_COPY=doc/pin_order_compact.txt FLOORPLAN_SETTINGS=compact \
    SPARE_GRID_MARGIN=$(COMPACT_SPARE_GRID_MARGIN) \
    FLOORPLAN_STASH_DEPTH=$(COMPACT_STASH_DEPTH) \
    FLOORPLAN_TAG_PAIRS=$(COMPACT_TAG_PAIRS) ROUTE_REPAIR_PASSES=$(COMPACT_ROUTE_REPAIR_PASSES) \
    DFT_DIR=$(COMPACT_DIR)/dft FLOORPLAN_CHECK_DIR=$(COMPACT_DIR)/floorplan-check

.PHONY: compact-rtl compact-synth compact-floorplan compact-place compact-cts compact-route compact-finish compact-ci \
        compact-equivalence compact-early compact-signoff

compact-rtl: $(COMPACT_FILE_LIST)

# the copy is made by the outer make alone, whose RTL_FILE_LIST is rev A's
ifneq ($(RTL_FILE_LIST),$(COMPACT_FILE_LIST))
$(COMPACT_FILE_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(COMPACT_PATCHES)
	$(call patched_rtl,$(COMPACT_RTL_DIR),$(COMPACT_PATCHES))
endif

compact-synth: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) synth

compact-floorplan: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) floorplan

compact-place: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) place

compact-cts: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) cts

compact-route: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) route

compact-finish: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) finish $(COMPACT_DIR)/feed_points.toml

ifneq ($(FLOW_DIR),$(COMPACT_DIR))
$(addprefix $(COMPACT_DIR)/6_final.,odb def gds v): | compact-finish
	@test -f $@
endif

# the derivative's checks through global placement, in each of its modes
compact-ci: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) flow-ci

# the CI flow's last netlist against the derivative's RTL
.PHONY: compact-equivalence-bad
compact-equivalence: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) EQUIVALENCE_DIR=$(COMPACT_DIR)/equivalence equivalence

compact-equivalence-bad: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) EQUIVALENCE_DIR=$(COMPACT_DIR)/equivalence equivalence-bad

# constraints and taps of the derivative on its globally placed layout
compact-early: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) $(COMPACT_DIR)/3_1_global.odb
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/3_1_global.def --out $(COMPACT_DIR)/early

# the derivative's sign-off, beside rev A's layout for its [frozen] table
compact-signoff: compact-finish $(COMPACT_DIR)/6_final.gds
	signoff run $(COMPACT_CONFIG) -j $(THREADS) -D reva=$(REVA_DIR) -D compact=$(COMPACT_DIR)

# worst path of each class at placement and on the final layout, and the reset pins to their synchronizers
.PHONY: compact-classes compact-reset-paths compact-checks compact-floorplan-bad compact-pins compact-pins-bad \
        compact-lock compact-lock-bad
compact-classes: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) path-classes

compact-reset-paths: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) reset-paths

# floorplan, scan, spare-cell, reset and layer checks on the routed derivative, as make signoff runs them on rev
# A, the scan, reset and layer checks each with its failing case
compact-checks: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) SCAN_STAGE=6_final SPARES_DEF=$(COMPACT_DIR)/6_final.def floorplan-check scan-sim scan-sim-broken \
	    reset-sim reset-sim-withheld spares-check gds-layers-check gds-layers-check-bad

# floorplan and scan targets on the placed derivative, as CI runs them
.PHONY: compact-floorplan-check
compact-floorplan-check: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) floorplan-check

# rev A's placed layout against the derivative's settings; passes only if the check then fails on the outline
compact-floorplan-bad: $(REVA_DIR)/3_3_place.odb scripts/check_floorplan
	@mkdir -p $(COMPACT_DIR)/cases
	@$(MAKE) --no-print-directory FLOORPLAN_SETTINGS=compact floorplan-check > $(COMPACT_DIR)/cases/floorplan_reva.log 2>&1; \
	    status=$$?; grep -E '^(utilization|aspect) |^FAIL (starting utilization|outline aspect)|^FLOORPLAN' \
	    $(COMPACT_DIR)/cases/floorplan_reva.log | sed 's/^/broken input: /'; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL starting utilization' $(COMPACT_DIR)/cases/floorplan_reva.log && \
	       grep -q '^FAIL outline aspect' $(COMPACT_DIR)/cases/floorplan_reva.log; then \
	        echo "compact-floorplan-bad: rev A's outline was found off the derivative's targets"; \
	    else echo "compact-floorplan-bad: FAIL, the check gave status $$status"; exit 1; fi

# the lock check's slack after every stage that changes cells, at least 2 ns (R5)
COMPACT_CELL_STAGES = 3_3_place 4_cts 5_1_groute 5_2_route 5_3_hold 6_final

compact-lock: $(COMPACT_DIR)/6_final.odb scripts/check_lock_margin
	@status=0; for stage in $(COMPACT_CELL_STAGES); do \
	    printf '%-10s ' $$stage; python3 scripts/check_lock_margin $(COMPACT_DIR)/reports/$${stage}_summary.txt | head -1; \
	    python3 scripts/check_lock_margin $(COMPACT_DIR)/reports/$${stage}_summary.txt > /dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "compact-lock: FAIL"; exit 1; fi; echo "compact-lock: LOCK MARGIN PASS after every stage"

# the final stage's report with the lock check cut to 1.9 ns; passes only if the check then fails
compact-lock-bad: $(COMPACT_DIR)/6_final.odb
	$(COMPACT_MAKE) LOCK_SUMMARY=$(COMPACT_DIR)/reports/6_final_summary.txt lock-margin-check-bad

# die width and signal pins against rev A's final layout: the north and south pins at rev A's x and layer, the
# west and east pins in rev A's order and layer
compact-pins: $(REVA_DIR)/6_final.def $(COMPACT_DIR)/6_final.def scripts/compare_pins
	python3 scripts/compare_pins $(REVA_DIR)/6_final.def $(COMPACT_DIR)/6_final.def

# $(1) is the broken copy's name, $(2) the status the comparison must give, and $(3) and $(4) lines it must print
define compact_pins_case
	@python3 scripts/compare_pins $(REVA_DIR)/6_final.def $(COMPACT_DIR)/cases/6_final_$(1).def \
	    > $(COMPACT_DIR)/cases/compare_pins_$(1).log; status=$$?; \
	    { grep '^FAIL' $(COMPACT_DIR)/cases/compare_pins_$(1).log | head -2; tail -1 $(COMPACT_DIR)/cases/compare_pins_$(1).log; } \
	    | sed 's/^/broken input: /'; \
	    if [ $$status -eq $(2) ] && grep -qF '$(3)' $(COMPACT_DIR)/cases/compare_pins_$(1).log && \
	        grep -qF '$(or $(4),$(3))' $(COMPACT_DIR)/cases/compare_pins_$(1).log; then \
	        echo "compact-pins-bad: $(1) found"; \
	    else echo "compact-pins-bad: FAIL, $(1) gave status $$status without naming its fault"; exit 1; fi
endef

# copies of the derivative's layout with one north pin moved by a Metal2 track, two west pins swapped, a ring pin
# put on Metal5, the die a site narrower, and the DEF cut inside its pin section; passes only if the comparison
# fails on each and names the pin, or cannot compare the cut DEF
compact-pins-bad: $(REVA_DIR)/6_final.def $(COMPACT_DIR)/6_final.def scripts/compare_pins tests/cases/move_pin.py \
    tests/cases/compact_pins.py
	@mkdir -p $(COMPACT_DIR)/cases
	python3 tests/cases/move_pin.py $(COMPACT_DIR)/6_final.def $(COMPACT_DIR)/cases/6_final_north_moved.def \
	    --move 's_axi_araddr[5]' 0.48 0
	python3 tests/cases/move_pin.py $(COMPACT_DIR)/6_final.def $(COMPACT_DIR)/cases/6_final_west_swapped.def \
	    --swap 'stash_addr[7]' 'stash_addr[8]'
	python3 tests/cases/move_pin.py $(COMPACT_DIR)/6_final.def $(COMPACT_DIR)/cases/6_final_layer_changed.def \
	    --layer ring_in_valid Metal5
	python3 tests/cases/compact_pins.py --rows-removed 0 --sites-removed 1 $(COMPACT_DIR)/6_final.def \
	    $(COMPACT_DIR)/cases/6_final_narrow.def
	head -n $$(( $$(grep -n '^PINS ' $(COMPACT_DIR)/6_final.def | cut -d: -f1) + 2000 )) $(COMPACT_DIR)/6_final.def \
	    > $(COMPACT_DIR)/cases/6_final_truncated.def
	$(call compact_pins_case,north_moved,1,FAIL north port s_axi_araddr[5] x)
	$(call compact_pins_case,west_swapped,1,FAIL west port stash_addr[7] is number,FAIL west port stash_addr[8] is number)
	$(call compact_pins_case,layer_changed,1,FAIL east port ring_in_valid layer Metal5)
	$(call compact_pins_case,narrow,1,FAIL die width)
	$(call compact_pins_case,truncated,2,PINS FAIL: cannot compare)

# pictures of the derivative's placed and routed layouts, in its own folder
.PHONY: compact-picture compact-routed-picture
compact-picture: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) PICTURE=$(COMPACT_DIR)/placed_small.png flow-picture

compact-routed-picture: $(COMPACT_FILE_LIST)
	$(COMPACT_MAKE) ROUTED_PICTURE=doc/images/routed_compact.png flow-routed-picture

# routing reports for the run records: the global route's congestion map and worst edges, wire length by layer
# against rev A's, the tracks across the channel at the western tag pair with the wires that cross it on rev A's
# final layout and on the derivative's, and the worst path of each class
.PHONY: compact-congestion compact-wires compact-channel compact-channel-bad
COMPACT_CONGESTION_PICTURE = doc/images/congestion_compact.png

compact-congestion: $(COMPACT_DIR)/6_final.odb scripts/congestion_map
	python3 scripts/congestion_map --picture $(COMPACT_CONGESTION_PICTURE) \
	    $(COMPACT_DIR)/reports/5_1_groute_congestion.rpt $(COMPACT_DIR)/5_1_groute.def

compact-wires: $(REVA_DIR)/6_final.def $(COMPACT_DIR)/6_final.def scripts/wire_length
	python3 scripts/wire_length --reference $(REVA_DIR)/6_final.def $(COMPACT_DIR)/6_final.def

compact-channel: $(REVA_DIR)/6_final.def $(COMPACT_DIR)/6_final.def scripts/channel_tracks
	python3 scripts/channel_tracks --check $(COMPACT_DIR)/6_final.def $(REVA_DIR)/6_final.def
	python3 scripts/channel_tracks --rows $(COMPACT_ROWS) --wires $(COMPACT_DIR)/6_final.def $(REVA_DIR)/6_final.def

# the tag macro's LEF without its obstructions; passes only if the count then refuses to run
compact-channel-bad: $(REVA_DIR)/6_final.def scripts/channel_tracks tests/cases/strip_macro_obstructions.py
	@mkdir -p $(COMPACT_DIR)/cases
	python3 tests/cases/strip_macro_obstructions.py --macro RM_IHPSG13_1P_256x32_c2_bm_bist \
	    $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(COMPACT_DIR)/cases/tag_without_obs.lef
	@python3 scripts/channel_tracks --macro-lef $(COMPACT_DIR)/cases/tag_without_obs.lef $(REVA_DIR)/6_final.def \
	    > $(COMPACT_DIR)/cases/channel_tracks.log 2>&1; status=$$?; sed 's/^/broken input: /' $(COMPACT_DIR)/cases/channel_tracks.log; \
	    if [ $$status -ne 0 ] && grep -q 'has no OBS' $(COMPACT_DIR)/cases/channel_tracks.log; then \
	        echo "compact-channel-bad: the tag without obstructions was refused"; \
	    else echo "compact-channel-bad: FAIL, the count gave status $$status"; exit 1; fi

# the sign-off run's IR map of VDD, read north of the last VDD strap at y = 630 um, where the stripes' northern ends
# are fed from one side only; a map with one row garbled must be refused
.PHONY: compact-ir compact-ir-bad
COMPACT_SIGNOFF_DIR ?= build/signoff/vltava_l2c_compact
COMPACT_VDD_NORTH_UM = 630

compact-ir: scripts/ir_map
	python3 scripts/ir_map --north-of $(COMPACT_VDD_NORTH_UM) $(COMPACT_SIGNOFF_DIR)/ir/VDD.voltage.csv

compact-ir-bad: scripts/ir_map tests/cases/garble_voltage_map.py
	@mkdir -p $(COMPACT_DIR)/cases
	python3 tests/cases/garble_voltage_map.py $(COMPACT_SIGNOFF_DIR)/ir/VDD.voltage.csv $(COMPACT_DIR)/cases/VDD.voltage.csv
	@python3 scripts/ir_map --north-of $(COMPACT_VDD_NORTH_UM) $(COMPACT_DIR)/cases/VDD.voltage.csv \
	    > $(COMPACT_DIR)/cases/ir_map.log 2>&1; status=$$?; sed 's/^/broken input: /' $(COMPACT_DIR)/cases/ir_map.log; \
	    if [ $$status -ne 0 ] && grep -q 'cannot read' $(COMPACT_DIR)/cases/ir_map.log; then \
	        echo "compact-ir-bad: the garbled map was refused"; \
	    else echo "compact-ir-bad: FAIL, the reading gave status $$status"; exit 1; fi
