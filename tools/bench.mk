# random sweep of the bench
# The bench's random test for many seeds at three lock rates, in the simulator with the kit's cell and SRAM
# models, beyond the twelve runs that the sign-off command makes. Include after tools/dft.mk.
BENCH_SWEEP_DIR ?= build/bench-sweep
BENCH_SWEEP_SEEDS ?= 1:100
BENCH_SWEEP_JOBS ?= 6
BENCH_FILES = tb/l2c_tb_control_if.sv tb/l2c_ref_model.sv tb/l2c_bench.sv tb/l2c_tb_memory.sv tb/vltava_l2c_tb.sv
BENCH_RUN = $(SIMULATOR_RUN) --timescale 1ns/1ps $(BENCH_FILES) $(CELL_MODELS) $(SRAM_MODELS) --top vltava_l2c_tb \
            +test=random +period_ns=8.333

.PHONY: bench-sweep bench-sweep-bad

bench-sweep: scripts/sweep_runs $(RTL_SOURCES) $(BENCH_FILES)
	python3 scripts/sweep_runs --seeds $(BENCH_SWEEP_SEEDS) --jobs $(BENCH_SWEEP_JOBS) --out $(BENCH_SWEEP_DIR)/runs \
	    -- $(BENCH_RUN) -f rtl/files.f

# the request unit without its retry of a wait on a buffer freed since issue; passes only if the sweep then fails
bench-sweep-bad: scripts/sweep_runs tests/cases/drop_wait_retry.py $(RTL_SOURCES) $(BENCH_FILES)
	python3 tests/cases/drop_wait_retry.py rtl/files.f $(BENCH_SWEEP_DIR)/bad
	@python3 scripts/sweep_runs --seeds 38:38 --lock-percents 35 --out $(BENCH_SWEEP_DIR)/bad/runs \
	    -- $(BENCH_RUN) -f $(BENCH_SWEEP_DIR)/bad/files.f > $(BENCH_SWEEP_DIR)/bad/sweep.log; status=$$?; \
	    cat $(BENCH_SWEEP_DIR)/bad/sweep.log; \
	    if [ $$status -ne 1 ] || ! grep -q 'no transfer on any port' $(BENCH_SWEEP_DIR)/bad/sweep.log; then \
	        echo "bench-sweep-bad: the sweep did not report the hang"; exit 1; fi
	@echo "bench-sweep-bad: the hang was found"
