# rev B, the metal-only respin of rev A
# The patches in eco/ apply in name order to a copy of rtl/, which gets its own file list. Rev A's RTL, scripts and
# database stay as they are.
REVB_DIR ?= build/revb
REVB_PATCHES = $(sort $(wildcard eco/*.patch))
REVB_RTL_DIR = $(REVB_DIR)/rtl
REVB_FILE_LIST = $(REVB_RTL_DIR)/files.f

.PHONY: revb-rtl

revb-rtl: $(REVB_FILE_LIST)

# patch strictly (no fuzz), so that a patch that no longer fits rtl/ stops the build
$(REVB_FILE_LIST): $(RTL_FILE_LIST) $(RTL_SOURCES) $(REVB_PATCHES) eco/eco.mk
	@rm -rf $(REVB_RTL_DIR) $(REVB_DIR)/patched
	@mkdir -p $(REVB_DIR)/patched/rtl
	@cp $(RTL_SOURCES) $(REVB_DIR)/patched/rtl/
	@for patch in $(REVB_PATCHES); do \
	    echo "revb-rtl: $$patch"; \
	    patch -s -p1 -F0 --no-backup-if-mismatch -d $(REVB_DIR)/patched < $$patch || { rm -rf $(REVB_DIR)/patched; exit 1; }; \
	done
	@sed -e 's,\(^\|+\)rtl/,\1$(REVB_RTL_DIR)/,g' $(RTL_FILE_LIST) > $(REVB_DIR)/patched/rtl/files.f
	@mv $(REVB_DIR)/patched/rtl $(REVB_RTL_DIR)
	@rm -rf $(REVB_DIR)/patched
