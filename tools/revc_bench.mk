# rev C bench
# The bench's runs on rev C's patched RTL, and the RTL before the mend of each of errata E1 to E4 at every level,
# which must fail, in the simulator with the kit's cell and SRAM models. Include after tools/revb_bench.mk and
# rev3/rev3.mk.
REVC_RTL_LIST ?= build/revc/rtl/files.f
REVC_DESIGN ?= design_revc.json
REVC_BENCH_DIR ?= build/bench-revc
REVC_JOBS ?= 6
REVC_PERIOD_NS ?= 8.333
REVC_BENCH_RUN = $(SIMULATOR_RUN) --threads 1 --build-threads 1 --timescale 1ns/1ps $(BENCH_FILES) $(CELL_MODELS) \
                 $(SRAM_MODELS) --top vltava_l2c_tb
REVC_RUN_NAME = tr -d + | tr \\040 ,

.PHONY: bench-revc bench-errata-bad

# The runs of the rev C design file. A run passes on BENCH PASS as its last line and no BENCH FAIL.
bench-revc: $(REVC_RTL_LIST) $(REVC_DESIGN) $(BENCH_FILES)
	@rm -rf $(REVC_BENCH_DIR)/runs
	@mkdir -p $(REVC_BENCH_DIR)/runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(REVC_DESIGN) \
	    > $(REVC_BENCH_DIR)/runs/list
	@xargs -P $(REVC_JOBS) -I RUN sh -c '$(REVC_BENCH_RUN) -f $(REVC_RTL_LIST) RUN +period_ns=$(REVC_PERIOD_NS) \
	    > $(REVC_BENCH_DIR)/runs/$$(echo "RUN" | $(REVC_RUN_NAME)).log 2>&1; true' < $(REVC_BENCH_DIR)/runs/list
	@failed=0; total=0; while read -r run; do name=$$(echo "$$run" | $(REVC_RUN_NAME)); \
	    log=$(REVC_BENCH_DIR)/runs/$$name.log; total=$$((total + 1)); \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$name"; \
	    else echo "FAIL $$name: $$(grep -m1 -E 'BENCH FAIL|rror' $$log || tail -1 $$log)"; failed=$$((failed + 1)); fi; \
	    done < $(REVC_BENCH_DIR)/runs/list; grep -h '^FIGURE' $(REVC_BENCH_DIR)/runs/test=workload*.log; \
	    echo "bench-revc: $$failed of $$total runs failed"; [ $$failed -eq 0 ] && [ $$total -gt 0 ]

# The RTL before the mend of each erratum at each level: the erratum's patch from tests/cases/errata/, which reverses
# that mend alone in rtl/, and then the level's own patches, on a copy in a folder named for both (e1-revb).
ERRATA_BAD_DIR ?= build/bench-errata
ERRATA_PATCHES = $(sort $(wildcard tests/cases/errata/*.patch))
ERRATA_LEVELS = reva revb revc rev3
ERRATA_LEVEL_PATCHES_reva =
ERRATA_LEVEL_PATCHES_revb = $(REVB_PATCHES)
ERRATA_LEVEL_PATCHES_revc = $(REVB_PATCHES) $(REVC_PATCHES)
ERRATA_LEVEL_PATCHES_rev3 = $(REV3_PATCHES)
ERRATA_RTL_LISTS = $(foreach erratum,e1 e2 e3 e4,$(foreach level,$(ERRATA_LEVELS),\
                       $(ERRATA_BAD_DIR)/$(erratum)-$(level)/rtl/files.f))

$(ERRATA_BAD_DIR)/%/rtl/files.f: $(RTL_FILE_LIST) $(RTL_SOURCES) $(ERRATA_PATCHES) $(REV3_PATCHES) $(REVC_PATCHES)
	$(call patched_rtl,$(@D),$(filter tests/cases/errata/$(firstword $(subst -, ,$*))_%,$(ERRATA_PATCHES)) \
	    $(ERRATA_LEVEL_PATCHES_$(lastword $(subst -, ,$*))))

# Each erratum at each of the four levels, sixteen runs, in the ring run for E1 and E4 and the ecc run for E2 and E3,
# one erratum a run (+erratum=N) and with the level's revision demanded. Every level carries all four mends, so each
# run must fail with its own erratum's message; a run that passes, or fails on anything else, fails the target.
bench-errata-bad: $(ERRATA_RTL_LISTS) $(BENCH_FILES)
	@rm -f $(ERRATA_BAD_DIR)/list $(ERRATA_BAD_DIR)/*.log
	@revision=0; for level in $(ERRATA_LEVELS); do for erratum in 1 2 3 4; do \
	    case $$erratum in 1|4) test=ring;; *) test=ecc;; esac; \
	    echo "$$level $$erratum $(ERRATA_BAD_DIR)/e$$erratum-$$level/rtl/files.f +test=$$test +revision=$$revision"; \
	    done; revision=$$((revision + 1)); done > $(ERRATA_BAD_DIR)/list
	@xargs -P $(REVC_JOBS) -L 1 sh -c '$(REVC_BENCH_RUN) -f $$2 $$3 $$4 +erratum=$$1 +period_ns=$(REVC_PERIOD_NS) \
	    > $(ERRATA_BAD_DIR)/$$0-E$$1.log 2>&1; true' < $(ERRATA_BAD_DIR)/list
	@missed=0; total=0; while read -r level erratum list args; do log=$(ERRATA_BAD_DIR)/$$level-E$$erratum.log; \
	    total=$$((total + 1)); failure=$$(grep -m1 'BENCH FAIL' $$log); \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] || ! echo "$$failure" | grep -q "BENCH FAIL at .*: E$$erratum: "; then \
	        echo "bench-errata-bad: $$level, E$$erratum: $${failure:-no failure, last line: $$(tail -1 $$log)}"; \
	        missed=$$((missed + 1)); \
	    else echo "broken input: $$level, E$$erratum: $$failure"; fi; \
	    done < $(ERRATA_BAD_DIR)/list; \
	    [ $$missed -eq 0 ] && [ $$total -eq 16 ] || \
	    { echo "bench-errata-bad: $$missed of $$total runs did not fail on their erratum"; exit 1; }
	@echo "bench-errata-bad: the RTL before each mend failed on its own erratum at every level, 16 of 16 runs"
