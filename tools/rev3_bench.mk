# revision 3 bench
# The bench's runs of the levels that move to revision 3, on revision 3's RTL at 256 and 512 sets, in the simulator
# with the kit's cell and SRAM models. Include after tools/revc_bench.mk, tools/bench_64k.mk and rev3/rev3.mk.
REV3_BENCH_RTL_LIST ?= $(REV3_FILE_LIST)
REV3_BENCH_DESIGN ?= design_133.json
REV3_BENCH_DIR ?= build/bench-rev3
REV3_64K_RTL_LIST ?= build/64k/rtl/files.f
REV3_64K_DESIGN ?= design_64k.json
REV3_64K_BENCH_DIR ?= build/bench-rev3-64k
REV3_BENCH_JOBS ?= 6
REV3_PERIOD_NS ?= 8.333
REV3_BENCH_RUN = $(SIMULATOR_RUN) --threads 1 --build-threads 1 --timescale 1ns/1ps $(BENCH_FILES) $(CELL_MODELS) \
                 $(SRAM_MODELS) --top vltava_l2c_tb
REV3_RUN_NAME = tr -d + | tr \\040 ,

.PHONY: bench-rev3 bench-rev3-64k

# The runs of a design file on an RTL list, every one of which must carry the arguments given. A run passes on
# BENCH PASS as its last line and no BENCH FAIL.
# $(1) file list, $(2) design file, $(3) run folder, $(4) arguments that every run must carry, $(5) target name
define rev3_design_runs
	@rm -rf $(3)/runs
	@mkdir -p $(3)/runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(2) \
	    > $(3)/runs/list
	@for argument in $(4); do if grep -v -w -e "$$argument" $(3)/runs/list; then \
	    echo "$(5): the runs above do not ask for $$argument"; exit 1; fi; done
	@xargs -P $(REV3_BENCH_JOBS) -I RUN sh -c '$(REV3_BENCH_RUN) -f $(1) RUN +period_ns=$(REV3_PERIOD_NS) \
	    > $(3)/runs/$$(echo "RUN" | $(REV3_RUN_NAME)).log 2>&1; true' < $(3)/runs/list
	@failed=0; total=0; while read -r run; do name=$$(echo "$$run" | $(REV3_RUN_NAME)); \
	    log=$(3)/runs/$$name.log; total=$$((total + 1)); \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$name"; \
	    else echo "FAIL $$name: $$(grep -m1 -E 'BENCH FAIL|rror' $$log || tail -1 $$log)"; failed=$$((failed + 1)); fi; \
	    done < $(3)/runs/list; grep -h '^FIGURE' $(3)/runs/test=workload*.log; \
	    echo "$(5): $$failed of $$total runs failed"; [ $$failed -eq 0 ] && [ $$total -gt 0 ]
endef

# the 133 MHz grade's design file on the 256-set RTL, which the low-power grade and the compact derivative share
bench-rev3: $(REV3_BENCH_RTL_LIST) $(REV3_BENCH_DESIGN) $(BENCH_FILES)
	$(call rev3_design_runs,$(REV3_BENCH_RTL_LIST),$(REV3_BENCH_DESIGN),$(REV3_BENCH_DIR),+revision=3,bench-rev3)

bench-rev3-64k: MACROS = $(K64_BENCH_MACROS)

# the 64 KiB derivative's design file on its own RTL, which make builds at revision 3 unless told otherwise
bench-rev3-64k: $(REV3_64K_RTL_LIST) $(REV3_64K_DESIGN) $(BENCH_FILES)
	$(call rev3_design_runs,$(REV3_64K_RTL_LIST),$(REV3_64K_DESIGN),$(REV3_64K_BENCH_DIR),+revision=3 +sets=512,bench-rev3-64k)
