# the low-power grade at 120 MHz, vltava_l2c_lp
# Rev B's function built anew: the patches of eco/ on a copy of rtl/, through the same flow as rev A with rev A's
# constraints, inferred clock gates and the grade's power settings, in a folder of its own. Include after
# flow/flow.mk and eco/eco.mk.
LP_DIR ?= build/lp
LP_PATCHES = $(REVB_PATCHES)
LP_RTL_DIR = $(LP_DIR)/rtl
LP_FILE_LIST = $(LP_RTL_DIR)/files.f
LP_DESIGN = design_lp.json
LP_CONFIG = signoff/vltava_l2c_lp.toml

# clock gates on every enabled bank of 8 flops or more, but for the lock check's registers, from the tag words
# and hit vector of the select stage to the decision register, which stay on the ungated tree
LP_GATE_EXCEPT = u_tag_pipe/word* u_tag_pipe/hit* u_tag_pipe/select_* u_tag_pipe/pending* u_tag_pipe/decision*

# the tree's skew bound: at 0.2 ns the tree builder delayed every branch by about 1.1 ns to balance the gated
# ones, and from about 0.22 ns it builds the same tree, 0.08 ns ahead of rev A's (run lp-02)
LP_MAX_SKEW = 0.25

LP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_DIR) REPORTS_DIR=$(LP_DIR)/reports \
    RTL_FILE_LIST=$(LP_FILE_LIST) RTL_SOURCES='$$(sort $$(wildcard $(LP_RTL_DIR)/*.sv))' \
    CLOCK_GATING=1 CLOCK_GATE_BITS=8 CLOCK_GATE_EXCEPT='$(LP_GATE_EXCEPT)' CTS_MAX_SKEW=$(LP_MAX_SKEW) \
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

# constraints and taps of the grade on its globally placed layout
lp-early: $(LP_FILE_LIST)
	$(LP_MAKE) $(LP_DIR)/3_1_global.odb
	signoff run $(LP_CONFIG) --early $(LP_DIR)/3_1_global.def --out $(LP_DIR)/early

# the grade's sign-off, beside rev A's layout for its [frozen] table
lp-signoff: lp-finish $(LP_DIR)/6_final.gds
	signoff run $(LP_CONFIG) -j $(THREADS) -D reva=$(REVA_DIR) -D lp=$(LP_DIR)
