# revision 3, the RTL of the grades and derivatives
# Rev C's function with its own revision field: rev B's patches and then rev3/03_revision.patch, in that order, on
# a copy of rtl/, which carries the mends of errata E1 to E4 for every level. The levels laid out anew take this
# list. A level's REVISION variable set to 1 gives rev B's function, rev B's patches alone, in a folder of its own,
# since the copy is remade only when a patch is newer than it (make 64k-rtl K64_REVISION=1 K64_DIR=build/64k-rev1).
# Include after eco/eco.mk and revc/revc.mk, and before the levels' makefiles.
REV3_DIR ?= build/rev3
REV3_PATCHES = $(REVB_PATCHES) rev3/03_revision.patch
REV3_RTL_DIR = $(REV3_DIR)/rtl
REV3_FILE_LIST = $(REV3_RTL_DIR)/files.f

# a level's patch list at revision 1 or 3
rev3_pick = $(if $(filter 1,$(1)),$(2),$(if $(filter 3,$(1)),$(3),$(error revision $(1): a level is built at revision 1 or 3)))

.PHONY: rev3-rtl

rev3-rtl: $(REV3_FILE_LIST)

$(REV3_FILE_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(REV3_PATCHES)
	$(call patched_rtl,$(REV3_RTL_DIR),$(REV3_PATCHES))
