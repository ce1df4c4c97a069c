# random sweep of the bench
# The bench's random test for many seeds at three lock rates, in the simulator with the kit's cell and SRAM
# models, beyond the twelve runs that the sign-off command makes. Include after tools/dft.mk.
BENCH_SWEEP_DIR ?= build/bench-sweep
BENCH_SWEEP_SEEDS ?= 1:100
BENCH_SWEEP_JOBS ?= 6
BENCH_FILES = tb/l2c_tb_control_if.sv tb/l2c_ref_model.sv tb/l2c_bench.sv tb/l2c_tb_memory.sv tb/vltava_l2c_tb.sv
# one simulating thread and one build thread a run, so that the jobs alone set the load
BENCH_RUN = $(SIMULATOR_RUN) --threads 1 --build-threads 1 --timescale 1ns/1ps $(BENCH_FILES) $(CELL_MODELS) $(SRAM_MODELS) --top vltava_l2c_tb \
            +test=random +period_ns=8.333

.PHONY: bench-sweep bench-sweep-bad

bench-sweep: scripts/sweep_runs $(RTL_SOURCES) $(BENCH_FILES)
	python3 scripts/sweep_runs --seeds $(BENCH_SWEEP_SEEDS) --jobs $(BENCH_SWEEP_JOBS) --out $(BENCH_SWEEP_DIR)/runs \
	    -- $(BENCH_RUN) -f rtl/files.f

# the request unit without its retry of a wait on a buffer freed since issue; passes only if the sweep then fails
bench-sweep-bad: scripts/sweep_runs tests/cases/drop_wait_retry.py $(RTL_SOURCES) $(BENCH_FILES)
	python3 tests/cases/drop_wait_retry.py rtl/files.f $(BENCH_SWEEP_DIR)/bad
	@python3 scripts/sweep_runs --seeds 15:15 --lock-percents 35 --out $(BENCH_SWEEP_DIR)/bad/runs \
	    -- $(BENCH_RUN) -f $(BENCH_SWEEP_DIR)/bad/files.f > $(BENCH_SWEEP_DIR)/bad/sweep.log; status=$$?; \
	    cat $(BENCH_SWEEP_DIR)/bad/sweep.log; \
	    if [ $$status -ne 1 ] || ! grep -q 'no transfer on any port' $(BENCH_SWEEP_DIR)/bad/sweep.log; then \
	        echo "bench-sweep-bad: the sweep did not report the hang"; exit 1; fi
	@echo "bench-sweep-bad: the hang was found"

# the memory-side master waiting for WREADY (or AWREADY) before its valid, against AXI4; passes only if the
# random run whose memory raises its readies after their valids rejects both copies
BENCH_MASTER_BAD = $(BENCH_SWEEP_DIR)/master_bad

.PHONY: bench-master-bad

bench-master-bad: tests/cases/master_waits_for_ready.py $(RTL_SOURCES) $(BENCH_FILES)
	@for channel in w aw; do \
	    out=$(BENCH_MASTER_BAD)/$$channel; \
	    python3 tests/cases/master_waits_for_ready.py --channel $$channel rtl/files.f $$out || exit 1; \
	    $(BENCH_RUN) -f $$out/files.f +seed=2 +lock_percent=10 > $$out/run.log 2>&1; \
	    if [ "$$(tail -1 $$out/run.log)" = "BENCH PASS" ] || ! grep -q 'BENCH FAIL.*VALID low for 33 cycles' $$out/run.log; then \
	        echo "bench-master-bad: the copy waiting on the $$channel channel was not rejected"; exit 1; fi; \
	    echo "bench-master-bad: $$channel: $$(grep -m1 -o 'm_axi [A-Z]*VALID low.*' $$out/run.log)"; \
	done
	@echo "bench-master-bad: both copies were rejected, as they must be"
