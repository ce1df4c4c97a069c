# rev B bench
# The bench's runs on the patched RTL, the random run over many seeds, the unit bench of the stash fell back bit on
# the patched lock manager and register block, and a broken input for the bench and the unit bench, in the simulator
# with the kit's cell and SRAM models. Include after tools/bench.mk and eco/eco.mk.
REVB_RTL_LIST ?= build/revb/rtl/files.f
REVB_DESIGN ?= design_revb.json
REVB_BENCH_DIR ?= build/bench-revb
REVB_JOBS ?= 4
REVB_PERIOD_NS ?= 8.333
REVB_SWEEP_SEEDS ?= 1:100
REVB_SWEEP_REVISION ?= 1
REVB_BENCH_RUN = $(SIMULATOR_RUN) --timescale 1ns/1ps $(BENCH_FILES) $(CELL_MODELS) $(SRAM_MODELS) --top vltava_l2c_tb
REVB_UNIT_RUN = $(SIMULATOR_RUN) --timescale 1ns/1ps --top revb_unit_tb
REVB_UNIT_PICK = grep -E '(^|/)l2c_(pkg|sync|lock_manager|regs)\.sv$$'
REVB_RUN_NAME = tr -d + | tr \\040 ,

.PHONY: bench-revb bench-revb-bad bench-revb-sweep revb-unit revb-unit-reva

# The runs of the rev B design file, four at a time. A run passes on BENCH PASS as its last line and no BENCH FAIL.
bench-revb: $(REVB_RTL_LIST) $(REVB_DESIGN) $(BENCH_FILES)
	@rm -rf $(REVB_BENCH_DIR)/runs
	@mkdir -p $(REVB_BENCH_DIR)/runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(REVB_DESIGN) \
	    > $(REVB_BENCH_DIR)/runs/list
	@xargs -P $(REVB_JOBS) -I RUN sh -c '$(REVB_BENCH_RUN) -f $(REVB_RTL_LIST) RUN +period_ns=$(REVB_PERIOD_NS) \
	    > $(REVB_BENCH_DIR)/runs/$$(echo "RUN" | $(REVB_RUN_NAME)).log 2>&1; true' < $(REVB_BENCH_DIR)/runs/list
	@failed=0; total=0; while read -r run; do name=$$(echo "$$run" | $(REVB_RUN_NAME)); \
	    log=$(REVB_BENCH_DIR)/runs/$$name.log; total=$$((total + 1)); \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$name"; \
	    else echo "FAIL $$name: $$(grep -m1 -E 'BENCH FAIL|rror' $$log || tail -1 $$log)"; failed=$$((failed + 1)); fi; \
	    done < $(REVB_BENCH_DIR)/runs/list; grep -h '^FIGURE' $(REVB_BENCH_DIR)/runs/test=workload*.log; \
	    echo "bench-revb: $$failed of $$total runs failed"; [ $$failed -eq 0 ] && [ $$total -gt 0 ]

# the random run over many seeds at three lock rates, beyond the runs of the design file
bench-revb-sweep: scripts/sweep_runs $(REVB_RTL_LIST) $(BENCH_FILES)
	python3 scripts/sweep_runs --seeds $(REVB_SWEEP_SEEDS) --jobs $(REVB_JOBS) --out $(REVB_BENCH_DIR)/sweep \
	    -- $(REVB_BENCH_RUN) -f $(REVB_RTL_LIST) +revision=$(REVB_SWEEP_REVISION) +test=random +period_ns=$(REVB_PERIOD_NS)

# rev A's RTL with INFO reading revision 1; passes only if the lock run then fails on rev A's lock check
bench-revb-bad: tests/cases/revision_on_reva.py $(RTL_SOURCES) $(BENCH_FILES)
	@mkdir -p $(REVB_BENCH_DIR)/bad
	python3 tests/cases/revision_on_reva.py rtl/files.f $(REVB_BENCH_DIR)/bad
	@if $(REVB_BENCH_RUN) -f $(REVB_BENCH_DIR)/bad/files.f +revision=1 +test=lock +period_ns=8.333 \
	    > $(REVB_BENCH_DIR)/bad/lock.log 2>&1 && [ "$$(tail -1 $(REVB_BENCH_DIR)/bad/lock.log)" = "BENCH PASS" ]; then \
	    echo "bench-revb-bad: the lock run passed on rev A's lock check"; exit 1; fi
	@failure=$$(grep -m1 'BENCH FAIL' $(REVB_BENCH_DIR)/bad/lock.log) || { echo "bench-revb-bad: no failure reported"; exit 1; }; \
	    echo "broken input, failing as it must: $$failure"
	@echo "bench-revb-bad: the lock run rejected rev A's lock check"

revb-unit: $(REVB_RTL_LIST) tests/revb_unit/revb_unit_tb.sv
	@mkdir -p $(REVB_BENCH_DIR)/unit
	@$(REVB_UNIT_RUN) $$($(REVB_UNIT_PICK) $(REVB_RTL_LIST)) tests/revb_unit/revb_unit_tb.sv \
	    > $(REVB_BENCH_DIR)/unit/revb.log 2>&1 || { grep -m1 'REVB UNIT FAIL' $(REVB_BENCH_DIR)/unit/revb.log; \
	    tail -5 $(REVB_BENCH_DIR)/unit/revb.log; exit 1; }
	@grep -x 'REVB UNIT PASS' $(REVB_BENCH_DIR)/unit/revb.log

# rev A's lock manager and register block, which never set the bit; passes only if the unit bench fails there
revb-unit-reva: tests/revb_unit/revb_unit_tb.sv
	@mkdir -p $(REVB_BENCH_DIR)/unit
	@if $(REVB_UNIT_RUN) $$($(REVB_UNIT_PICK) rtl/files.f) tests/revb_unit/revb_unit_tb.sv \
	    > $(REVB_BENCH_DIR)/unit/reva.log 2>&1; then echo "revb-unit-reva: the unit bench passed on rev A"; exit 1; fi
	@failure=$$(grep -m1 'REVB UNIT FAIL.*write-through stash: register 05 reads 00000001, expected 00000101' \
	    $(REVB_BENCH_DIR)/unit/reva.log) || { echo "revb-unit-reva: no failure at the stash bit"; exit 1; }; \
	    echo "broken input, failing as it must: $$failure"
	@echo "revb-unit-reva: the unit bench found the bit clear after a write-through stash"
