# hand-off views of each revision
# Include after flow/flow.mk, and after eco/eco.mk and revc/revc.mk, whose REVB_DIR and REVC_DIR hold the
# respins' databases. Each revision's
# views are written from its final database into a folder of its own under HANDOFF_DIR: GDS, LEF abstract,
# timing models at the slow and fast corners (each corner in a session of its own), netlist, parasitics at
# both sign-off corners, the constraints of both modes, the pins of each edge and a manifest.
# HANDOFF_INPUT_name is the folder of a revision's database and HANDOFF_STEM_name the name of its files
# without their extension, and HANDOFF_MACROS_name its SRAMs where they are not rev A's.
HANDOFF_DIR ?= build/handoff
HANDOFF_REVISIONS ?= vltava_l2c vltava_l2c_revb vltava_l2c_revc vltava_l2c_133 vltava_l2c_lp vltava_l2c_compact vltava_l2c_64k
HANDOFF_INPUT_vltava_l2c ?= $(FLOW_DIR)
HANDOFF_INPUT_vltava_l2c_revb ?= $(or $(REVB_DIR),build/revb)
HANDOFF_INPUT_vltava_l2c_revc ?= $(or $(REVC_DIR),build/revc)
HANDOFF_INPUT_vltava_l2c_133 ?= $(or $(G133_DIR),build/g133)
HANDOFF_SDC_SUFFIX_vltava_l2c_133 = _133
HANDOFF_INPUT_vltava_l2c_lp ?= $(or $(LP_DIR),build/lp)
HANDOFF_INPUT_vltava_l2c_compact ?= $(or $(COMPACT_DIR),build/compact)
HANDOFF_INPUT_vltava_l2c_64k ?= $(or $(K64_DIR),build/64k)
HANDOFF_MACROS_vltava_l2c_64k = $(K64_MACROS)
HANDOFF_THREADS ?= 4
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) pin-edges handoff-compare

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# private, so that flow stages that make runs first for a database keep the thread count that their stamps record
$(HANDOFF_DIR)/%: private THREADS = $(HANDOFF_THREADS)

# one revision: name
define handoff_revision
HANDOFF_STEM_$(1) ?= 6_final
handoff_input_$(1) = $$(HANDOFF_INPUT_$(1))/$$(HANDOFF_STEM_$(1))
handoff_output_$(1) = $(HANDOFF_DIR)/$(1)
handoff_work_$(1) = $(HANDOFF_DIR)/work/$(1)
handoff_views_$(1) = $$(addprefix $$(handoff_output_$(1))/$(1), .gds .lef .v \
    $$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) $$(foreach mode,$(HANDOFF_MODES),_$$(mode).sdc)) \
    $$(foreach edge,north south west east,$$(handoff_output_$(1))/pins/$$(edge).txt)

handoff-$(1): $$(handoff_output_$(1))/manifest.txt

$$(handoff_output_$(1))/$(1).gds: $$(handoff_input_$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# netlist and parasitics, as the final stage writes them, then the constraints of each mode
$$(handoff_output_$(1))/$(1).v $$(handoff_output_$(1))/$(1)_slow.spef $$(handoff_output_$(1))/$(1)_fast.spef &: \
$$(handoff_input_$(1)).odb flow/handoff_parasitics.tcl $(FLOW_COMMON)
	@mkdir -p $$(handoff_output_$(1)) $$(handoff_work_$(1))
	INPUT_DB=$$< HANDOFF_OUTPUT=$$(handoff_output_$(1))/$(1) HANDOFF_WORK=$$(handoff_work_$(1)) REPORTS_DIR=$$(handoff_work_$(1)) \
	    $$(if $$(HANDOFF_MACROS_$(1)),MACROS='$$(HANDOFF_MACROS_$(1))') $$(ROUTER_RUN) flow/handoff_parasitics.tcl > $$(handoff_work_$(1))/parasitics.log 2>&1 \
	    || { tail -20 $$(handoff_work_$(1))/parasitics.log; exit 1; }

$$(handoff_output_$(1))/$(1)_%.sdc: $$(handoff_input_$(1)).odb $$(handoff_output_$(1))/$(1)_slow.spef flow/handoff_constraints.tcl $(CONSTRAINTS)
	HANDOFF_MODE=$$* HANDOFF_SDC=constraints/$$*$$(HANDOFF_SDC_SUFFIX_$(1)).sdc HANDOFF_DB=$$< HANDOFF_OUTPUT=$$(handoff_output_$(1))/$(1) HANDOFF_WORK=$$(handoff_work_$(1)) \
	    $$(if $$(HANDOFF_MACROS_$(1)),MACROS='$$(HANDOFF_MACROS_$(1))') $$(ROUTER_RUN) flow/handoff_constraints.tcl > $$(handoff_work_$(1))/$$*.log 2>&1 || { tail -20 $$(handoff_work_$(1))/$$*.log; exit 1; }

# abstract and timing models, each corner in a session of its own, on that corner's parasitics
$$(handoff_output_$(1))/$(1)_slow.lib $$(handoff_output_$(1))/$(1).lef &: \
$$(handoff_input_$(1)).odb $$(handoff_output_$(1))/$(1)_slow.spef flow/views.tcl $(CONSTRAINTS)
	VIEW_CORNER=slow VIEW_DB=$$< VIEW_SPEF=$$(handoff_output_$(1))/$(1)_slow.spef VIEW_SDC=constraints/func$$(HANDOFF_SDC_SUFFIX_$(1)).sdc \
	    VIEW_LIBERTY=$$(handoff_output_$(1))/$(1)_slow.lib VIEW_LIBRARY=$(1)_slow VIEW_LEF=$$(handoff_output_$(1))/$(1).lef \
	    $$(if $$(HANDOFF_MACROS_$(1)),MACROS='$$(HANDOFF_MACROS_$(1))') $$(ROUTER_RUN) flow/views.tcl > $$(handoff_work_$(1))/views_slow.log 2>&1 || { tail -20 $$(handoff_work_$(1))/views_slow.log; exit 1; }

$$(handoff_output_$(1))/$(1)_fast.lib: $$(handoff_input_$(1)).odb $$(handoff_output_$(1))/$(1)_fast.spef flow/views.tcl $(CONSTRAINTS)
	VIEW_CORNER=fast VIEW_DB=$$< VIEW_SPEF=$$(handoff_output_$(1))/$(1)_fast.spef VIEW_SDC=constraints/func$$(HANDOFF_SDC_SUFFIX_$(1)).sdc \
	    VIEW_LIBERTY=$$@ VIEW_LIBRARY=$(1)_fast \
	    $$(if $$(HANDOFF_MACROS_$(1)),MACROS='$$(HANDOFF_MACROS_$(1))') $$(ROUTER_RUN) flow/views.tcl > $$(handoff_work_$(1))/views_fast.log 2>&1 || { tail -20 $$(handoff_work_$(1))/views_fast.log; exit 1; }

# pins of each edge, from the routed DEF written beside the database
$$(foreach edge,north south west east,$$(handoff_output_$(1))/pins/$$(edge).txt) &: $$(handoff_input_$(1)).odb scripts/pin_edges
	python3 scripts/pin_edges $$(handoff_input_$(1)).def $$(handoff_output_$(1))/pins

# manifest: the commit, the database the views came from, and each file with its checksum
$$(handoff_output_$(1))/manifest.txt: $$(handoff_views_$(1)) flow-force
	@commit=$$$$(git rev-parse HEAD) || { echo "handoff: no commit to name in the manifest"; exit 1; }; \
	 { echo "revision   $(1)"; \
	   echo "commit     $$$$commit"; \
	   echo "tree       $$$$(if git diff --quiet HEAD; then echo clean; else echo "with uncommitted changes"; fi)"; \
	   echo "database   $$(handoff_input_$(1)).odb"; \
	   echo "written    $$$$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	   echo; \
	   echo "sha256                                                            file"; \
	   sha256sum $$(handoff_input_$(1)).odb | sed 's,  .*,  database: $$(HANDOFF_STEM_$(1)).odb,'; \
	   (cd $$(handoff_output_$(1)) && sha256sum $$(patsubst $$(handoff_output_$(1))/%,%,$$(handoff_views_$(1)))); \
	 } > $$@.new && mv $$@.new $$@
	@echo "handoff: $(1): $$(words $$(handoff_views_$(1))) files in $$(handoff_output_$(1))"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# committed pin order of each edge, from rev A's routed DEF
pin-edges: $(HANDOFF_INPUT_vltava_l2c)/$(HANDOFF_STEM_vltava_l2c).odb scripts/pin_edges
	python3 scripts/pin_edges $(HANDOFF_INPUT_vltava_l2c)/$(HANDOFF_STEM_vltava_l2c).def doc/pins

# timing models against the block's own timing at a few ports of each interface, and the handed-off
# constraints against the committed ones, rev A, both corners; figures only, for the run records
HANDOFF_COMPARE_PORTS = s_axi_arvalid s_axi_awaddr[12] s_axi_wdata[100] s_axi_rready s_axi_arready s_axi_rvalid \
    s_axi_rdata[0] s_axi_bid[1] m_axi_arready m_axi_rvalid m_axi_rdata[64] m_axi_arvalid m_axi_araddr[20] \
    m_axi_wdata[127] stash_valid stash_lock stash_addr[17] stash_data[0] stash_ready ring_in_valid ring_in_data[0] \
    ring_out_valid ring_out_data[47] scan_in[0] scan_in[7] scan_out[0] scan_out[7] rst_n ring_rst_n
handoff_compare_views = $(HANDOFF_DIR)/vltava_l2c/vltava_l2c
handoff_compare_run = VIEW_DB=$(handoff_input_vltava_l2c).odb VIEW_SPEF=$(handoff_compare_views)_$$corner.spef \
    VIEW_LIBERTY=$(handoff_compare_views)_$$corner.lib VIEW_CORNER=$$corner COMPARE_DIR=$(HANDOFF_DIR)/compare \
    COMPARE_PORTS='$(HANDOFF_COMPARE_PORTS)' $(ROUTER_RUN) flow/handoff_compare.tcl

handoff-compare: private THREADS = $(HANDOFF_THREADS)
handoff-compare: $(filter-out %/manifest.txt,$(handoff_views_vltava_l2c)) flow/handoff_compare.tcl
	@rm -rf $(HANDOFF_DIR)/compare
	@mkdir -p $(HANDOFF_DIR)/compare
	@for corner in $(HANDOFF_CORNERS); do \
	    for side in block model; do \
	        COMPARE_SIDE=$$side $(handoff_compare_run) > $(HANDOFF_DIR)/compare/$${side}_$$corner.log 2>&1 \
	            || { tail -20 $(HANDOFF_DIR)/compare/$${side}_$$corner.log; exit 1; }; \
	    done; \
	    cat $(HANDOFF_DIR)/compare/compare_$$corner.txt; \
	    for mode in $(HANDOFF_MODES); do \
	        for sdc in constraints/$$mode.sdc $(handoff_compare_views)_$$mode.sdc; do \
	            COMPARE_SIDE=constraints COMPARE_SDC=$$sdc $(handoff_compare_run) > $(HANDOFF_DIR)/compare/constraints.log 2>&1 \
	                || { tail -20 $(HANDOFF_DIR)/compare/constraints.log; exit 1; }; \
	        done; \
	    done; \
	    echo "$$corner corner: worst setup and hold slack in ns, committed and handed-off constraints"; \
	    cat $(HANDOFF_DIR)/compare/constraints_$$corner.tsv; \
	done
