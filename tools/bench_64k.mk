# 64 KiB bench
# The bench's runs of the 64 KiB derivative's design file on its patched RTL, each at 512 sets, and copies of that RTL
# whose tag sweep misses the upper half of the sets, in the simulator with the kit's cell and SRAM models. Include
# after tools/bench.mk and grade/64k.mk.
K64_BENCH_RTL_LIST ?= build/64k/rtl/files.f
K64_DESIGN ?= design_64k.json
K64_BENCH_DIR ?= build/bench-64k
K64_BENCH_JOBS ?= 4
K64_PERIOD_NS ?= 8.333
K64_BENCH_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
K64_BENCH_RUN = $(SIMULATOR_RUN) --threads 1 --build-threads 1 --timescale 1ns/1ps $(BENCH_FILES) $(CELL_MODELS) \
                $(SRAM_MODELS) --top vltava_l2c_tb
K64_RUN_NAME = tr -d + | tr \\040 ,
K64_BAD_DIR = $(K64_BENCH_DIR)/bad

.PHONY: bench-64k bench-64k-bad

bench-64k bench-64k-bad: MACROS = $(K64_BENCH_MACROS)

# The runs of the design file, four at a time. Every entry must ask for 512 sets. A run passes on BENCH PASS as its
# last line and no BENCH FAIL.
bench-64k: $(K64_BENCH_RTL_LIST) $(K64_DESIGN) $(BENCH_FILES)
	@rm -rf $(K64_BENCH_DIR)/runs
	@mkdir -p $(K64_BENCH_DIR)/runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(K64_DESIGN) \
	    > $(K64_BENCH_DIR)/runs/list
	@if grep -v -e ' +sets=512$$' -e ' +sets=512 ' $(K64_BENCH_DIR)/runs/list; then \
	    echo "bench-64k: the runs above do not ask for 512 sets"; exit 1; fi
	@xargs -P $(K64_BENCH_JOBS) -I RUN sh -c '$(K64_BENCH_RUN) -f $(K64_BENCH_RTL_LIST) RUN +period_ns=$(K64_PERIOD_NS) \
	    > $(K64_BENCH_DIR)/runs/$$(echo "RUN" | $(K64_RUN_NAME)).log 2>&1; true' < $(K64_BENCH_DIR)/runs/list
	@failed=0; total=0; while read -r run; do name=$$(echo "$$run" | $(K64_RUN_NAME)); \
	    log=$(K64_BENCH_DIR)/runs/$$name.log; total=$$((total + 1)); \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$name"; \
	    else echo "FAIL $$name: $$(grep -m1 -E 'BENCH FAIL|rror' $$log || tail -1 $$log)"; failed=$$((failed + 1)); fi; \
	    done < $(K64_BENCH_DIR)/runs/list; grep -h '^FIGURE' $(K64_BENCH_DIR)/runs/test=workload*.log; \
	    echo "bench-64k: $$failed of $$total runs failed"; [ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Two broken copies from tests/cases/short_sweep.py. Every run of the design file must fail on the copy whose sweep
# stops after set 255, at the first ready. The reset runs must fail on the copy whose core reset leaves sets 256 to
# 511, in the test that takes those sets before a core reset. Passes only if both are rejected so.
bench-64k-bad: tests/cases/short_sweep.py $(K64_BENCH_RTL_LIST) $(K64_DESIGN) $(BENCH_FILES)
	@rm -rf $(K64_BAD_DIR)
	@mkdir -p $(K64_BAD_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(K64_DESIGN) \
	    > $(K64_BAD_DIR)/list
	@grep -e '^+test=reset ' $(K64_BAD_DIR)/list > $(K64_BAD_DIR)/list_reset || \
	    { echo "bench-64k-bad: no reset run"; exit 1; }
	@for variant in short stale; do \
	    python3 tests/cases/short_sweep.py --variant $$variant $(K64_BENCH_RTL_LIST) $(K64_BAD_DIR)/$$variant || exit 1; \
	    done
	@xargs -P $(K64_BENCH_JOBS) -I RUN sh -c '$(K64_BENCH_RUN) -f $(K64_BAD_DIR)/short/files.f RUN \
	    +period_ns=$(K64_PERIOD_NS) > $(K64_BAD_DIR)/short/$$(echo "RUN" | $(K64_RUN_NAME)).log 2>&1; true' \
	    < $(K64_BAD_DIR)/list
	@xargs -P $(K64_BENCH_JOBS) -I RUN sh -c '$(K64_BENCH_RUN) -f $(K64_BAD_DIR)/stale/files.f RUN \
	    +period_ns=$(K64_PERIOD_NS) > $(K64_BAD_DIR)/stale/$$(echo "RUN" | $(K64_RUN_NAME)).log 2>&1; true' \
	    < $(K64_BAD_DIR)/list_reset
	@missed=0; for variant in short stale; do \
	    if [ $$variant = short ]; then runs=$(K64_BAD_DIR)/list; \
	        expected='first ready 259 cycles after core reset with test_mode 0, expected 515'; \
	    else runs=$(K64_BAD_DIR)/list_reset; expected='before the core reset, hit after it'; fi; \
	    while read -r run; do log=$(K64_BAD_DIR)/$$variant/$$(echo "$$run" | $(K64_RUN_NAME)).log; \
	        failure=$$(grep -m1 'BENCH FAIL' $$log); \
	        if [ "$$(tail -1 $$log)" = "BENCH PASS" ] || ! echo "$$failure" | grep -q "$$expected"; then \
	            echo "bench-64k-bad: $$variant copy, $$run: $${failure:-passed}"; missed=$$((missed + 1)); \
	        else echo "broken input: $$variant copy, $$run: $$failure"; fi; \
	        done < $$runs; \
	    done; [ $$missed -eq 0 ] || { echo "bench-64k-bad: $$missed runs did not reject a copy as they must"; exit 1; }
	@echo "bench-64k-bad: both copies were rejected, as they must be"
