# the 64 KiB derivative at 120 MHz, vltava_l2c_64k
# Rev B's function in four ways of 512 sets: the patches of eco/ and then grade/64k/sets.patch on a copy of rtl/, through
# the same flow as rev A with rev A's constraints, at rev A's width with macro rows of the larger macros, in a folder
# of its own. Include after flow/flow.mk, flow/checks.mk and eco/eco.mk.
K64_DIR ?= build/64k
K64_PATCHES = $(REVB_PATCHES) grade/64k/sets.patch
K64_RTL_DIR = $(K64_DIR)/rtl
K64_FILE_LIST = $(K64_RTL_DIR)/files.f

.PHONY: 64k-rtl

64k-rtl: $(K64_FILE_LIST)

# the copy is made by the outer make alone, whose RTL_FILE_LIST is rev A's
ifneq ($(RTL_FILE_LIST),$(K64_FILE_LIST))
$(K64_FILE_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(K64_PATCHES)
	$(call patched_rtl,$(K64_RTL_DIR),$(K64_PATCHES))
endif
