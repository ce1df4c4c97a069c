DESIGN_TOP = vltava_l2c
RTL_FILE_LIST = rtl/files.f
FLOW_DIR = build/flow
REPORTS_DIR = $(FLOW_DIR)/reports
THREADS = 8
PLACE_DENSITY = 0.65
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
FLOW_SDC = constraints/flow.sdc
SIGNOFF_SDC = constraints/func.sdc constraints/shift.sdc
OPENROAD = openroad
CONVERT = convert
PICTURE = doc/images/placed.png

export DESIGN_TOP RTL_FILE_LIST FLOW_DIR REPORTS_DIR THREADS PLACE_DENSITY PLATFORM_DIR SRAM_DIR MACROS FLOW_SDC
export RESULTS_DIR = $(FLOW_DIR)
export SYNTH_SDC = $(FLOW_SDC)

LIBRARIES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
RTL_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*.svh rtl/*.v))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON = flow/setup.tcl flow/procs.tcl tools/tools.mk $(CONSTRAINTS) $(LIBRARIES)

# scan and spare steps, where they exist
# Scan replacement runs on the floorplan before the power grid, and spare cells and chain stitching after
# global placement, in that order.
SCAN_REPLACE = $(wildcard flow/scan_replace.tcl)
SPARES = $(wildcard flow/spares.tcl)
SCAN_STITCH = $(wildcard flow/scan_stitch.tcl)
POWER_INPUT = $(FLOW_DIR)/$(if $(SCAN_REPLACE),2_2_scan,2_1_floorplan).odb
STITCH_INPUT = $(FLOW_DIR)/$(if $(SPARES),3_2_spares,3_1_global).odb
PLACE_INPUT = $(if $(SCAN_STITCH),$(FLOW_DIR)/3_2_stitch.odb,$(STITCH_INPUT))

.PHONY: synth floorplan place cts route finish views flow-ci flow-picture flow-routed-picture flow-clean flow-force
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_3_power.odb
place: $(FLOW_DIR)/3_3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_2_route.odb
finish: $(FLOW_DIR)/6_final.gds

# content stamps
# A stage's stamp holds the hashes of its inputs and its settings, and is rewritten only when they change,
# so that a stage reruns for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# one router session: script, input database or none, stage name
define router_stage
	@mkdir -p $(FLOW_DIR)/logs $(REPORTS_DIR)
	@rm -f $(FLOW_DIR)/$(3).odb $(FLOW_DIR)/$(3).def
	$(if $(2),INPUT_DB=$(2)) OUTPUT_DB=$(FLOW_DIR)/$(3).odb OUTPUT_DEF=$(FLOW_DIR)/$(3).def \
	    $(ROUTER_RUN) $(1) > $(FLOW_DIR)/logs/$(3).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(3).log; exit 1; }
endef

# synthesis
# CLOCK_GATING=1 infers clock gates on enabled banks of at least CLOCK_GATE_BITS flops, but for the
# registers that CLOCK_GATE_EXCEPT names
CLOCK_GATING ?= 0
CLOCK_GATE_BITS ?= 8
CLOCK_GATE_EXCEPT ?=
export CLOCK_GATING CLOCK_GATE_BITS CLOCK_GATE_EXCEPT

$(FLOW_DIR)/1_synth.stamp: $(RTL_FILE_LIST) flow-force
	$(call stamp,$(RTL_FILE_LIST) $(RTL_SOURCES) $(SYNTHESIS_SCRIPT) tools/tools.mk $(CONSTRAINTS) $(LIBRARIES) $(LEFS),DESIGN_TOP THREADS MACROS FLOW_SDC $(if $(filter 1,$(CLOCK_GATING)),CLOCK_GATING CLOCK_GATE_BITS CLOCK_GATE_EXCEPT))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	@mkdir -p $(FLOW_DIR)/logs $(REPORTS_DIR)
	@rm -f $@
	$(SYNTHESIS_RUN) > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }

# floorplan: outline, macros, pins, regions
# FLOORPLAN_ROWS sets the core's height in rows for the compact derivative, whose pin order file has its own
# committed copy (PIN_ORDER_COPY); rev A's 269 rows need neither.
FLOORPLAN_ROWS ?=
PIN_ORDER_COPY ?=
FLOORPLAN_STASH_DEPTH ?=
FLOORPLAN_TAG_PAIRS ?=
export FLOORPLAN_ROWS PIN_ORDER_COPY FLOORPLAN_STASH_DEPTH FLOORPLAN_TAG_PAIRS

$(FLOW_DIR)/2_1_floorplan.stamp: $(FLOW_DIR)/1_synth.v flow-force
	$(call stamp,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(LEFS),DESIGN_TOP THREADS MACROS FLOW_SDC PLACE_DENSITY $(if $(FLOORPLAN_ROWS),FLOORPLAN_ROWS PIN_ORDER_COPY FLOORPLAN_STASH_DEPTH FLOORPLAN_TAG_PAIRS))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.stamp
	$(call router_stage,flow/floorplan.tcl,,2_1_floorplan)

$(FLOW_DIR)/2_1_floorplan.odb: export NETLIST = $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/2_2_scan.stamp: $(FLOW_DIR)/2_1_floorplan.odb flow-force
	$(call stamp,$(FLOW_DIR)/2_1_floorplan.odb $(SCAN_REPLACE) tools/tools.mk,THREADS)

$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_2_scan.stamp
	$(call router_stage,$(SCAN_REPLACE),$(FLOW_DIR)/2_1_floorplan.odb,2_2_scan)

# power grid
$(FLOW_DIR)/2_3_power.stamp: $(POWER_INPUT) flow-force
	$(call stamp,$(POWER_INPUT) flow/power.tcl $(FLOW_COMMON),THREADS MACROS FLOW_SDC)

$(FLOW_DIR)/2_3_power.odb: $(FLOW_DIR)/2_3_power.stamp
	$(call router_stage,flow/power.tcl,$(POWER_INPUT),2_3_power)

# placement
# SETUP_MARGIN: the slack in ns that setup repair aims for at placement, after the tree and on global routes
SETUP_MARGIN ?= 0
export SETUP_MARGIN

$(FLOW_DIR)/3_1_global.stamp: $(FLOW_DIR)/2_3_power.odb flow-force
	$(call stamp,$(FLOW_DIR)/2_3_power.odb flow/global_place.tcl $(FLOW_COMMON),THREADS MACROS FLOW_SDC PLACE_DENSITY)

$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/3_1_global.stamp
	$(call router_stage,flow/global_place.tcl,$(FLOW_DIR)/2_3_power.odb,3_1_global)

# SPARE_GRID_MARGIN: how far in um the grid of spare-cluster targets allows for their snap to legal spots
SPARE_GRID_MARGIN ?=
export SPARE_GRID_MARGIN

$(FLOW_DIR)/3_2_spares.stamp: $(FLOW_DIR)/3_1_global.odb flow-force
	$(call stamp,$(FLOW_DIR)/3_1_global.odb $(SPARES) tools/tools.mk,THREADS $(if $(SPARE_GRID_MARGIN),SPARE_GRID_MARGIN))

$(FLOW_DIR)/3_2_spares.odb: $(FLOW_DIR)/3_2_spares.stamp
	$(call router_stage,$(SPARES),$(FLOW_DIR)/3_1_global.odb,3_2_spares)

$(FLOW_DIR)/3_2_stitch.stamp: $(STITCH_INPUT) flow-force
	$(call stamp,$(STITCH_INPUT) $(SCAN_STITCH) tools/tools.mk,THREADS)

$(FLOW_DIR)/3_2_stitch.odb: $(FLOW_DIR)/3_2_stitch.stamp
	$(call router_stage,$(SCAN_STITCH),$(STITCH_INPUT),3_2_stitch)

$(FLOW_DIR)/3_2_stitch.odb: export SCAN_CHAINS = $(FLOW_DIR)/scan_chains.txt

$(FLOW_DIR)/3_3_place.stamp: $(PLACE_INPUT) flow-force
	$(call stamp,$(PLACE_INPUT) flow/place.tcl $(FLOW_COMMON),THREADS MACROS FLOW_SDC SETUP_MARGIN)

$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_3_place.stamp
	$(call router_stage,flow/place.tcl,$(PLACE_INPUT),3_3_place)

# clock trees, then timing repair on them
# MACRO_ADVANCE: how far ahead of the registers' mean arrival the tree clocks the SRAMs, in ns
MACRO_ADVANCE ?= 0.5
export MACRO_ADVANCE
# MACRO_ADVANCES: advances of their own for kinds of macro, as data, check or tag followed by ns
MACRO_ADVANCES ?=
export MACRO_ADVANCES

# CTS_MAX_SKEW: the tree builder's skew bound in ns
CTS_MAX_SKEW ?= 0.2
export CTS_MAX_SKEW
# CLOCK_INSERTION_TARGET: rev A's mean clock arrival at the registers after its tree, in ns, for a level in its place
export CLOCK_INSERTION_TARGET

$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_3_place.odb flow-force
	$(call stamp,$(FLOW_DIR)/3_3_place.odb flow/cts.tcl flow/clock_report.tcl $(FLOW_COMMON),THREADS MACROS FLOW_SDC MACRO_ADVANCE SETUP_MARGIN $(if $(filter-out 0.2,$(CTS_MAX_SKEW)),CTS_MAX_SKEW) $(if $(MACRO_ADVANCES),MACRO_ADVANCES) $(if $(CLOCK_INSERTION_TARGET),CLOCK_INSERTION_TARGET))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	$(call router_stage,flow/cts.tcl,$(FLOW_DIR)/3_3_place.odb,4_cts)

# global and detailed routing
# One session routes globally, writes 5_1_groute and goes on to detailed routing only with no overflow and
# timing nearly met.
export ROUTE_TIME_LIMIT = 5400
export ROUTE_REPAIR_PASSES

$(FLOW_DIR)/5_2_route.stamp: $(FLOW_DIR)/4_cts.odb flow-force
	$(call stamp,$(FLOW_DIR)/4_cts.odb flow/route.tcl flow/clock_report.tcl $(FLOW_COMMON),THREADS MACROS FLOW_SDC ROUTE_TIME_LIMIT SETUP_MARGIN $(if $(ROUTE_REPAIR_PASSES),ROUTE_REPAIR_PASSES))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.stamp
	$(call router_stage,flow/route.tcl,$(FLOW_DIR)/4_cts.odb,5_2_route)

$(FLOW_DIR)/5_2_route.odb: export GROUTE_DB = $(FLOW_DIR)/5_1_groute.odb
$(FLOW_DIR)/5_2_route.odb: export GROUTE_DEF = $(FLOW_DIR)/5_1_groute.def

# power recovery on the extracted routed block, where POWER_RECOVERY is 1: smaller cells where setup keeps
# RECOVERY_SETUP_MARGIN in ns, outside the lock check's cone and off the paths within RECOVERY_GUARD of that
# margin, ahead of hold repair, which then mends what the smaller cells cost hold
POWER_RECOVERY ?= 0
RECOVERY_SETUP_MARGIN ?= 0.15
RECOVERY_GUARD ?= 0.6
export RECOVERY_SETUP_MARGIN RECOVERY_GUARD
HOLD_INPUT = $(FLOW_DIR)/$(if $(filter 1,$(POWER_RECOVERY)),5_2_power,5_2_route).odb

$(FLOW_DIR)/5_2_power.stamp: $(FLOW_DIR)/5_2_route.odb flow-force
	$(call stamp,$(FLOW_DIR)/5_2_route.odb flow/power_recovery.tcl flow/clock_report.tcl $(FLOW_COMMON),THREADS MACROS FLOW_SDC RECOVERY_SETUP_MARGIN RECOVERY_GUARD)

$(FLOW_DIR)/5_2_power.odb: $(FLOW_DIR)/5_2_power.stamp
	$(call router_stage,flow/power_recovery.tcl,$(FLOW_DIR)/5_2_route.odb,5_2_power)

# hold repair on the extracted routed block, with the margin that it leaves at the fast corner
export HOLD_MARGIN = 0.08

$(FLOW_DIR)/5_3_hold.stamp: $(HOLD_INPUT) flow-force
	$(call stamp,$(HOLD_INPUT) flow/hold_repair.tcl flow/clock_report.tcl $(FLOW_COMMON),THREADS MACROS FLOW_SDC HOLD_MARGIN)

$(FLOW_DIR)/5_3_hold.odb: $(FLOW_DIR)/5_3_hold.stamp
	$(call router_stage,flow/hold_repair.tcl,$(HOLD_INPUT),5_3_hold)

# final database, netlist and parasitics
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_3_hold.odb flow-force
	$(call stamp,$(FLOW_DIR)/5_3_hold.odb flow/finish.tcl flow/clock_report.tcl $(FLOW_COMMON),THREADS MACROS FLOW_SDC)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	$(call router_stage,flow/finish.tcl,$(FLOW_DIR)/5_3_hold.odb,6_final)

# GDS of the routed block, merged with the cells' layouts
GDS_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt

$(FLOW_DIR)/6_1_merged.gds: $(FLOW_DIR)/6_final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(FLOW_DIR)/6_final.def --top $(DESIGN_TOP) --lyt $(KLAYOUT_TECH) \
	    $(foreach lef,$(LEFS),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) --out $@ \
	    > $(FLOW_DIR)/logs/6_1_merged.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_1_merged.log; exit 1; }

# density fill
# Fill goes into the top cell of the merged GDS alone. The base-layer fill, Activ and GatPoly, is written to a
# file of its own as well, so that a metal-only revision can keep it as it is (BASE_FILL_IN).
BASE_FILL_IN ?=

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_1_merged.gds flow/gds_fill.py $(BASE_FILL_IN)
	$(PYTHON_EXE) flow/gds_fill.py --gds $< --def $(FLOW_DIR)/6_final.def --top $(DESIGN_TOP) \
	    $(foreach macro,$(MACROS),--macro $(macro)) --jobs $(THREADS) $(if $(BASE_FILL_IN),--base-in $(BASE_FILL_IN)) \
	    --out $@ --base-out $(FLOW_DIR)/6_base_fill.gds > $(FLOW_DIR)/logs/6_final_fill.log 2>&1 \
	    || { rm -f $@; tail -20 $(FLOW_DIR)/logs/6_final_fill.log; exit 1; }
	@grep '^gds_fill:' $(FLOW_DIR)/logs/6_final_fill.log

# hand-off views: abstract and a timing model for each corner, each corner in a session of its own
VIEWS = $(FLOW_DIR)/vltava_l2c.lef $(FLOW_DIR)/vltava_l2c_slow.lib $(FLOW_DIR)/vltava_l2c_fast.lib

views: $(VIEWS) $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/vltava_l2c_slow.lib $(FLOW_DIR)/vltava_l2c.lef: $(FLOW_DIR)/6_final.odb flow/views.tcl $(CONSTRAINTS)
	VIEW_CORNER=slow $(ROUTER_RUN) flow/views.tcl > $(FLOW_DIR)/logs/views_slow.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_slow.log; exit 1; }

$(FLOW_DIR)/vltava_l2c_fast.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl $(CONSTRAINTS)
	VIEW_CORNER=fast $(ROUTER_RUN) flow/views.tcl > $(FLOW_DIR)/logs/views_fast.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_fast.log; exit 1; }

# IR-drop feed points of the routed block, for the sign-off configuration; signoff/feed_points.toml is the
# committed copy, which the sign-off run holds equal to this one.
$(FLOW_DIR)/feed_points.toml: $(FLOW_DIR)/6_final.odb scripts/feed_points
	python3 scripts/feed_points $(FLOW_DIR)/6_final.def $@

# picture of the routed block
ROUTED_PICTURE = doc/images/routed.png

flow-routed-picture: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(dir $(ROUTED_PICTURE)) $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE=$(abspath $(FLOW_DIR))/routed.png PICTURE_WIDTH=1600 \
	    $(OPENROAD) -no_init -no_splash -exit flow/routed_picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1
	$(CONVERT) $(FLOW_DIR)/routed.png -colors 32 PNG8:$(ROUTED_PICTURE)

# reset pins to their synchronizers on the final layout, at both corners, in one mode
RESET_PATHS_SDC = constraints/func.sdc

.PHONY: reset-paths
reset-paths: $(FLOW_DIR)/6_final.odb flow/reset_paths.tcl
	@mkdir -p $(REPORTS_DIR)
	INPUT_DB=$(FLOW_DIR)/6_final.odb FLOW_SDC=$(RESET_PATHS_SDC) SPEF_SLOW=$(FLOW_DIR)/6_final_slow.spef \
	    SPEF_FAST=$(FLOW_DIR)/6_final_fast.spef RESET_PATHS=$(REPORTS_DIR)/6_final_reset_paths.txt \
	    $(ROUTER_RUN) flow/reset_paths.tcl > $(REPORTS_DIR)/6_final_reset_paths.log 2>&1 \
	    || { tail -20 $(REPORTS_DIR)/6_final_reset_paths.log; exit 1; }
	@cat $(REPORTS_DIR)/6_final_reset_paths.txt

# worst path of each class: at placement on ideal clocks with the flow's constraints, and on the final layout with
# the tree, the extracted slow corner and the functional mode
.PHONY: path-classes
path-classes: $(FLOW_DIR)/3_3_place.odb $(FLOW_DIR)/6_final.odb flow/path_classes.tcl
	INPUT_DB=$(FLOW_DIR)/3_3_place.odb PATH_CLASSES=$(REPORTS_DIR)/3_3_place_classes.txt \
	    $(ROUTER_RUN) flow/path_classes.tcl > $(FLOW_DIR)/logs/classes_place.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/classes_place.log; exit 1; }
	INPUT_DB=$(FLOW_DIR)/6_final.odb FLOW_SDC=$(firstword $(SIGNOFF_SDC)) CLOCKS_BUILT=1 SPEF=$(FLOW_DIR)/6_final_slow.spef \
	    PATH_CLASSES=$(REPORTS_DIR)/6_final_classes.txt \
	    $(ROUTER_RUN) flow/path_classes.tcl > $(FLOW_DIR)/logs/classes_final.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/classes_final.log; exit 1; }
	@echo "placement, ideal clocks:"; cat $(REPORTS_DIR)/3_3_place_classes.txt
	@echo "final layout:"; cat $(REPORTS_DIR)/6_final_classes.txt

# the same at placement alone, to set the macros' clock advance before the tree is built
.PHONY: path-classes-place
path-classes-place: $(FLOW_DIR)/3_3_place.odb flow/path_classes.tcl
	INPUT_DB=$(FLOW_DIR)/3_3_place.odb PATH_CLASSES=$(REPORTS_DIR)/3_3_place_classes.txt \
	    $(ROUTER_RUN) flow/path_classes.tcl > $(FLOW_DIR)/logs/classes_place.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/classes_place.log; exit 1; }
	@cat $(REPORTS_DIR)/3_3_place_classes.txt

# checks through global placement, in every mode
# Each fails on a constraint that matches nothing, an unconstrained endpoint or port, a macro off its plan,
# or an unconnected supply.
flow-ci: $(PLACE_INPUT)
	@mkdir -p $(FLOW_DIR)/logs
	@for sdc in $(FLOW_SDC) $(SIGNOFF_SDC); do \
	    log=$(FLOW_DIR)/logs/checks_$$(basename $$sdc .sdc).log; \
	    FLOW_SDC=$$sdc INPUT_DB=$(PLACE_INPUT) $(ROUTER_RUN) flow/checks.tcl > $$log 2>&1; status=$$?; \
	    grep '^checks:' $$log; \
	    if [ $$status -ne 0 ]; then echo "flow-ci: failed with $$sdc, see $$log"; exit 1; fi; \
	done

# picture of the placed block
# Below about 1,200 pixels across the viewer leaves the cells out, so the picture is drawn at that width and
# then reduced to 32 colours, which keeps the file small.
flow-picture: $(FLOW_DIR)/3_3_place.odb
	@mkdir -p $(dir $(PICTURE)) $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_3_place.def PICTURE=$(abspath $(FLOW_DIR))/placed.png PICTURE_WIDTH=1200 \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	$(CONVERT) $(FLOW_DIR)/placed.png -colors 32 PNG8:$(PICTURE)

flow-clean:
	rm -rf $(FLOW_DIR)

flow-force:
