# the 64 KiB derivative at 120 MHz, vltava_l2c_64k
# Revision 3 in four ways of 512 sets: revision 3's patches and then rev3/64k/sets.patch on a copy of rtl/ (rev B's
# and grade/64k/sets.patch at revision 1), through the same flow as rev A with rev A's constraints, at rev A's width
# with macro rows of the larger macros, in a folder of its own. Include after flow/flow.mk, flow/checks.mk and
# rev3/rev3.mk.
K64_DIR ?= build/64k
K64_REVISION ?= 3
K64_PATCHES = $(call rev3_pick,$(K64_REVISION),$(REVB_PATCHES) grade/64k/sets.patch,$(REV3_PATCHES) rev3/64k/sets.patch)
K64_RTL_DIR = $(K64_DIR)/rtl
K64_FILE_LIST = $(K64_RTL_DIR)/files.f
K64_DESIGN = design_64k.json
K64_CONFIG = signoff/vltava_l2c_64k.toml
K64_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist

# rev A's width and a core of 346 rows, the macro rows of 336.46 um and rev A's channel between them
K64_ROWS = 346

# the stash path as the compact derivative's patch of 150 um at the west edge, and the tags in stacked pairs
K64_STASH_DEPTH = 150
K64_TAG_PAIRS = stacked

# each macro kind's clock advance, in ns, set from the read and into-macro path classes at placement
K64_MACRO_ADVANCES = data 0.65 check 0.7 tag 0.5

K64_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(K64_DIR) REPORTS_DIR=$(K64_DIR)/reports \
    RTL_FILE_LIST=$(K64_FILE_LIST) RTL_SOURCES='$$(sort $$(wildcard $(K64_RTL_DIR)/*.sv))' \
    FLOORPLAN_ROWS=$(K64_ROWS) PIN_ORDER_COPY=doc/pin_order_64k.txt FLOORPLAN_SETTINGS=64k \
    MACROS='$(K64_MACROS)' MACRO_ADVANCES='$(K64_MACRO_ADVANCES)' \
    FLOORPLAN_STASH_DEPTH=$(K64_STASH_DEPTH) \
    FLOORPLAN_TAG_PAIRS=$(K64_TAG_PAIRS) \
    DFT_DIR=$(K64_DIR)/dft FLOORPLAN_CHECK_DIR=$(K64_DIR)/floorplan-check

.PHONY: 64k-rtl 64k-synth 64k-floorplan 64k-place 64k-cts 64k-route 64k-finish 64k-ci \
        64k-equivalence 64k-early 64k-signoff

64k-rtl: $(K64_FILE_LIST)

# the copy is made by the outer make alone, whose RTL_FILE_LIST is rev A's
ifneq ($(RTL_FILE_LIST),$(K64_FILE_LIST))
$(K64_FILE_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(K64_PATCHES)
	$(call patched_rtl,$(K64_RTL_DIR),$(K64_PATCHES))
endif

64k-synth: $(K64_FILE_LIST)
	$(K64_MAKE) synth

64k-floorplan: $(K64_FILE_LIST)
	$(K64_MAKE) floorplan

64k-place: $(K64_FILE_LIST)
	$(K64_MAKE) place

64k-cts: $(K64_FILE_LIST)
	$(K64_MAKE) cts

64k-route: $(K64_FILE_LIST)
	$(K64_MAKE) route

64k-finish: $(K64_FILE_LIST)
	$(K64_MAKE) finish $(K64_DIR)/feed_points.toml

ifneq ($(FLOW_DIR),$(K64_DIR))
$(addprefix $(K64_DIR)/6_final.,odb def gds v): | 64k-finish
	@test -f $@
endif

# the derivative's checks through global placement, in each of its modes
64k-ci: $(K64_FILE_LIST)
	$(K64_MAKE) flow-ci

# the CI flow's last netlist against the derivative's RTL
.PHONY: 64k-equivalence-bad
64k-equivalence: $(K64_FILE_LIST)
	$(K64_MAKE) EQUIVALENCE_DIR=$(K64_DIR)/equivalence equivalence

64k-equivalence-bad: $(K64_FILE_LIST)
	$(K64_MAKE) EQUIVALENCE_DIR=$(K64_DIR)/equivalence equivalence-bad

# constraints and taps of the derivative on its globally placed layout
64k-early: $(K64_FILE_LIST)
	$(K64_MAKE) $(K64_DIR)/3_1_global.odb
	signoff run $(K64_CONFIG) --early $(K64_DIR)/3_1_global.def --out $(K64_DIR)/early

# the derivative's sign-off, beside rev A's layout for its [frozen] table
64k-signoff: 64k-finish $(K64_DIR)/6_final.gds $(K64_DIR)/reva_start.def
	signoff run $(K64_CONFIG) -j $(THREADS) -D reva=$(REVA_DIR) -D k64=$(K64_DIR)

# rev A's final layout with the derivative's macros, the start of the [frozen] comparison
$(K64_DIR)/reva_start.def: $(REVA_DIR)/6_final.def scripts/swap_macros
	@mkdir -p $(K64_DIR)
	python3 scripts/swap_macros $< $@ RM_IHPSG13_1P_256x32_c2_bm_bist=RM_IHPSG13_1P_512x32_c2_bm_bist \
	    RM_IHPSG13_1P_512x64_c2_bm_bist=RM_IHPSG13_1P_1024x64_c2_bm_bist \
	    RM_IHPSG13_1P_512x16_c2_bm_bist=RM_IHPSG13_1P_1024x16_c2_bm_bist

# worst path of each class at placement and on the final layout, and the reset pins to their synchronizers
.PHONY: 64k-classes 64k-classes-place 64k-reset-paths 64k-checks 64k-floorplan-bad 64k-pins 64k-pins-bad \
        64k-lock 64k-lock-bad
64k-classes: $(K64_FILE_LIST)
	$(K64_MAKE) path-classes

64k-classes-place: $(K64_FILE_LIST)
	$(K64_MAKE) path-classes-place

64k-reset-paths: $(K64_FILE_LIST)
	$(K64_MAKE) reset-paths

# floorplan, scan, spare-cell, reset and layer checks on the routed derivative, as make signoff runs them on rev
# A, the scan, reset and layer checks each with its failing case
64k-checks: $(K64_FILE_LIST)
	$(K64_MAKE) SCAN_STAGE=6_final SPARES_DEF=$(K64_DIR)/6_final.def floorplan-check scan-sim scan-sim-broken \
	    reset-sim reset-sim-withheld spares-check gds-layers-check gds-layers-check-bad

# floorplan and scan targets on the placed derivative, as CI runs them
.PHONY: 64k-floorplan-check
64k-floorplan-check: $(K64_FILE_LIST)
	$(K64_MAKE) floorplan-check

# rev A's placed layout against the derivative's settings; passes only if the check then fails on the outline
64k-floorplan-bad: $(REVA_DIR)/3_3_place.odb scripts/check_floorplan
	@mkdir -p $(K64_DIR)/cases
	@$(MAKE) --no-print-directory FLOORPLAN_SETTINGS=64k floorplan-check > $(K64_DIR)/cases/floorplan_reva.log 2>&1; \
	    status=$$?; grep -E '^(utilization|aspect) |^FAIL (starting utilization|outline aspect)|^FLOORPLAN' \
	    $(K64_DIR)/cases/floorplan_reva.log | sed 's/^/broken input: /'; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL starting utilization' $(K64_DIR)/cases/floorplan_reva.log && \
	       grep -q '^FAIL outline aspect' $(K64_DIR)/cases/floorplan_reva.log; then \
	        echo "64k-floorplan-bad: rev A's outline was found off the derivative's targets"; \
	    else echo "64k-floorplan-bad: FAIL, the check gave status $$status"; exit 1; fi

# the lock check's slack after every stage that changes cells, at least 2 ns (R5)
K64_CELL_STAGES = 3_3_place 4_cts 5_1_groute 5_2_route 5_3_hold 6_final

64k-lock: $(K64_DIR)/6_final.odb scripts/check_lock_margin
	@status=0; for stage in $(K64_CELL_STAGES); do \
	    printf '%-10s ' $$stage; python3 scripts/check_lock_margin $(K64_DIR)/reports/$${stage}_summary.txt | head -1; \
	    python3 scripts/check_lock_margin $(K64_DIR)/reports/$${stage}_summary.txt > /dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "64k-lock: FAIL"; exit 1; fi; echo "64k-lock: LOCK MARGIN PASS after every stage"

# the final stage's report with the lock check cut to 1.9 ns; passes only if the check then fails
64k-lock-bad: $(K64_DIR)/6_final.odb
	$(K64_MAKE) LOCK_SUMMARY=$(K64_DIR)/reports/6_final_summary.txt lock-margin-check-bad

# die width and signal pins against rev A's final layout: the north and south pins at rev A's x and layer, the
# west and east pins in rev A's order and layer
64k-pins: $(REVA_DIR)/6_final.def $(K64_DIR)/6_final.def scripts/compare_pins
	python3 scripts/compare_pins $(REVA_DIR)/6_final.def $(K64_DIR)/6_final.def

# $(1) is the broken copy's name, $(2) the status the comparison must give, and $(3) and $(4) lines it must print
define k64_pins_case
	@python3 scripts/compare_pins $(REVA_DIR)/6_final.def $(K64_DIR)/cases/6_final_$(1).def \
	    > $(K64_DIR)/cases/compare_pins_$(1).log; status=$$?; \
	    { grep '^FAIL' $(K64_DIR)/cases/compare_pins_$(1).log | head -2; tail -1 $(K64_DIR)/cases/compare_pins_$(1).log; } \
	    | sed 's/^/broken input: /'; \
	    if [ $$status -eq $(2) ] && grep -qF '$(3)' $(K64_DIR)/cases/compare_pins_$(1).log && \
	        grep -qF '$(or $(4),$(3))' $(K64_DIR)/cases/compare_pins_$(1).log; then \
	        echo "64k-pins-bad: $(1) found"; \
	    else echo "64k-pins-bad: FAIL, $(1) gave status $$status without naming its fault"; exit 1; fi
endef

# copies of the derivative's layout with one north pin moved by a Metal2 track, two west pins swapped, a ring pin
# put on Metal5, the die a site narrower, and the DEF cut inside its pin section; passes only if the comparison
# fails on each and names the pin, or cannot compare the cut DEF
64k-pins-bad: $(REVA_DIR)/6_final.def $(K64_DIR)/6_final.def scripts/compare_pins tests/cases/move_pin.py \
    tests/cases/compact_pins.py
	@mkdir -p $(K64_DIR)/cases
	python3 tests/cases/move_pin.py $(K64_DIR)/6_final.def $(K64_DIR)/cases/6_final_north_moved.def \
	    --move 's_axi_araddr[5]' 0.48 0
	python3 tests/cases/move_pin.py $(K64_DIR)/6_final.def $(K64_DIR)/cases/6_final_west_swapped.def \
	    --swap 'stash_addr[7]' 'stash_addr[8]'
	python3 tests/cases/move_pin.py $(K64_DIR)/6_final.def $(K64_DIR)/cases/6_final_layer_changed.def \
	    --layer ring_in_valid Metal5
	python3 tests/cases/compact_pins.py --rows-removed 0 --sites-removed 1 $(K64_DIR)/6_final.def \
	    $(K64_DIR)/cases/6_final_narrow.def
	head -n $$(( $$(grep -n '^PINS ' $(K64_DIR)/6_final.def | cut -d: -f1) + 2000 )) $(K64_DIR)/6_final.def \
	    > $(K64_DIR)/cases/6_final_truncated.def
	$(call k64_pins_case,north_moved,1,FAIL north port s_axi_araddr[5] x)
	$(call k64_pins_case,west_swapped,1,FAIL west port stash_addr[7] is number,FAIL west port stash_addr[8] is number)
	$(call k64_pins_case,layer_changed,1,FAIL east port ring_in_valid layer Metal5)
	$(call k64_pins_case,narrow,1,FAIL die width)
	$(call k64_pins_case,truncated,2,PINS FAIL: cannot compare)

# pictures of the derivative's placed and routed layouts, in its own folder
.PHONY: 64k-picture 64k-routed-picture
64k-picture: $(K64_FILE_LIST)
	$(K64_MAKE) PICTURE=$(K64_DIR)/placed_small.png flow-picture

64k-routed-picture: $(K64_FILE_LIST)
	$(K64_MAKE) ROUTED_PICTURE=doc/images/routed_64k.png flow-routed-picture

# routing reports for the run records: the global route's congestion map and worst edges, wire length by layer
# against rev A's, the tracks across the channel at the western tag pair with the wires that cross it on the
# derivative's final layout and on rev A's, and the worst path of each class
.PHONY: 64k-congestion 64k-wires 64k-channel 64k-channel-plan 64k-channel-bad
K64_CONGESTION_PICTURE = doc/images/congestion_64k.png

64k-congestion: $(K64_DIR)/6_final.odb scripts/congestion_map
	python3 scripts/congestion_map --picture $(K64_CONGESTION_PICTURE) \
	    $(K64_DIR)/reports/5_1_groute_congestion.rpt $(K64_DIR)/5_1_groute.def

64k-wires: $(REVA_DIR)/6_final.def $(K64_DIR)/6_final.def scripts/wire_length
	python3 scripts/wire_length --reference $(REVA_DIR)/6_final.def $(K64_DIR)/6_final.def

# the derivative's macros differ from rev A's, so its channel is counted on its own layout
64k-channel: $(REVA_DIR)/6_final.def $(K64_DIR)/6_final.def scripts/channel_tracks
	python3 scripts/channel_tracks $(K64_DIR)/6_final.def --rows $(K64_ROWS)
	python3 scripts/channel_tracks $(REVA_DIR)/6_final.def --rows 269

# the same count on the derivative's floorplan with its grid, before placement, against the wires that cross rev A's
# channel (y = 195.12 to 829.26 um) at the same x
64k-channel-plan: $(K64_FILE_LIST) $(REVA_DIR)/6_final.def scripts/channel_tracks
	$(K64_MAKE) $(K64_DIR)/2_3_power.odb
	python3 scripts/channel_tracks $(K64_DIR)/2_3_power.def --rows $(K64_ROWS) --wires $(REVA_DIR)/6_final.def \
	    --channel 195.12 829.26

# the tag macro's LEF without its obstructions; passes only if the count then refuses to run
64k-channel-bad: $(K64_DIR)/6_final.def scripts/channel_tracks tests/cases/strip_macro_obstructions.py
	@mkdir -p $(K64_DIR)/cases
	python3 tests/cases/strip_macro_obstructions.py --macro RM_IHPSG13_1P_512x32_c2_bm_bist \
	    $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(K64_DIR)/cases/tag_without_obs.lef
	@python3 scripts/channel_tracks --macro-lef $(K64_DIR)/cases/tag_without_obs.lef $(K64_DIR)/6_final.def \
	    > $(K64_DIR)/cases/channel_tracks.log 2>&1; status=$$?; sed 's/^/broken input: /' $(K64_DIR)/cases/channel_tracks.log; \
	    if [ $$status -ne 0 ] && grep -q 'has no OBS' $(K64_DIR)/cases/channel_tracks.log; then \
	        echo "64k-channel-bad: the tag without obstructions was refused"; \
	    else echo "64k-channel-bad: FAIL, the count gave status $$status"; exit 1; fi

# the sign-off run's IR maps: VDD read north of its last strap at y = 1,170 um, where the stripes' northern ends are fed
# from one side only, and VSS south of its first strap at y = 180 um, where the southern ends are; a map with one row
# garbled must be refused
.PHONY: 64k-ir 64k-ir-bad
K64_SIGNOFF_DIR ?= build/signoff/vltava_l2c_64k
K64_VDD_NORTH_UM = 1170
K64_VSS_SOUTH_UM = 180

64k-ir: scripts/ir_map
	python3 scripts/ir_map --north-of $(K64_VDD_NORTH_UM) $(K64_SIGNOFF_DIR)/ir/VDD.voltage.csv
	python3 scripts/ir_map --ground --south-of $(K64_VSS_SOUTH_UM) $(K64_SIGNOFF_DIR)/ir/VSS.voltage.csv

64k-ir-bad: scripts/ir_map tests/cases/garble_voltage_map.py
	@mkdir -p $(K64_DIR)/cases
	python3 tests/cases/garble_voltage_map.py $(K64_SIGNOFF_DIR)/ir/VDD.voltage.csv $(K64_DIR)/cases/VDD.voltage.csv
	@python3 scripts/ir_map --north-of $(K64_VDD_NORTH_UM) $(K64_DIR)/cases/VDD.voltage.csv \
	    > $(K64_DIR)/cases/ir_map.log 2>&1; status=$$?; sed 's/^/broken input: /' $(K64_DIR)/cases/ir_map.log; \
	    if [ $$status -ne 0 ] && grep -q 'cannot read' $(K64_DIR)/cases/ir_map.log; then \
	        echo "64k-ir-bad: the garbled map was refused"; \
	    else echo "64k-ir-bad: FAIL, the reading gave status $$status"; exit 1; fi
