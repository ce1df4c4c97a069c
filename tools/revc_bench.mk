# rev C bench
# The bench's runs on rev C's patched RTL, and rev C's expectations of errata E1 to E3 on rev A's and rev B's RTL,
# which must fail, in the simulator with the kit's cell and SRAM models. Include after tools/revb_bench.mk.
REVC_RTL_LIST ?= build/revc/rtl/files.f
REVC_DESIGN ?= design_revc.json
REVC_BENCH_DIR ?= build/bench-revc
REVC_JOBS ?= 6
REVC_PERIOD_NS ?= 8.333
REVC_BENCH_RUN = $(SIMULATOR_RUN) --threads 1 --build-threads 1 --timescale 1ns/1ps $(BENCH_FILES) $(CELL_MODELS) \
                 $(SRAM_MODELS) --top vltava_l2c_tb
REVC_RUN_NAME = tr -d + | tr \\040 ,
REVC_BAD_DIR = $(REVC_BENCH_DIR)/bad

.PHONY: bench-revc bench-revc-bad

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

# Rev C's rules (+rules=2) on rev A's and rev B's RTL, one erratum a run (+erratum=N), in the ring run for E1 and the
# ecc run for E3. E2 is open in rev C, whose rules for it are rev B's. Passes only if each of the four runs fails with
# its own erratum's message; a run that passes, or fails on anything else, fails the target.
bench-revc-bad: $(REVB_RTL_LIST) $(RTL_SOURCES) $(BENCH_FILES)
	@rm -rf $(REVC_BAD_DIR)
	@mkdir -p $(REVC_BAD_DIR)
	@for revision in reva revb; do for erratum in 1 3; do \
	    if [ $$erratum = 1 ]; then test=ring; else test=ecc; fi; \
	    if [ $$revision = reva ]; then list=rtl/files.f; else list=$(REVB_RTL_LIST); fi; \
	    echo "$$revision $$erratum $$list +test=$$test +rules=2 +erratum=$$erratum"; \
	    done; done > $(REVC_BAD_DIR)/list
	@xargs -P $(REVC_JOBS) -L 1 sh -c '$(REVC_BENCH_RUN) -f $$2 $$3 $$4 $$5 +period_ns=$(REVC_PERIOD_NS) \
	    > $(REVC_BAD_DIR)/$$0-E$$1.log 2>&1; true' < $(REVC_BAD_DIR)/list
	@missed=0; while read -r revision erratum list args; do log=$(REVC_BAD_DIR)/$$revision-E$$erratum.log; \
	    failure=$$(grep -m1 'BENCH FAIL' $$log); \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] || ! echo "$$failure" | grep -q "BENCH FAIL at .*: E$$erratum: "; then \
	        echo "bench-revc-bad: $$revision, E$$erratum: $${failure:-passed}"; missed=$$((missed + 1)); \
	    else echo "broken input: $$revision, E$$erratum: $$failure"; fi; \
	    done < $(REVC_BAD_DIR)/list; \
	    [ $$missed -eq 0 ] || { echo "bench-revc-bad: $$missed of 4 runs did not fail on their erratum"; exit 1; }
	@echo "bench-revc-bad: rev C's expectations rejected rev A and rev B on each of E1 and E3"
