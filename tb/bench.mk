# Top-level testbench: one Verilator build, then every run of the bench

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/rtmr_tb
BENCH_RUNS := workload rate32 txslow resets fabric lanes armskew trace equalize tags relock mismatch
BENCH_SOURCES := model/asap7_cells.sv model/fakeram7_128x64.sv $(shell cat rtl/top.f) $(shell cat tb/bench.f)

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) rtl/top.f tb/bench.f
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 8 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
		--top-module rtmr_tb --Mdir $(BENCH_DIR)/obj -o ../rtmr_tb \
		model/asap7_cells.sv model/fakeram7_128x64.sv -f rtl/top.f -f tb/bench.f > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_BIN)
	@status=0; \
	for run in $(BENCH_RUNS); do \
		$(BENCH_BIN) +test=$$run > $(BENCH_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
