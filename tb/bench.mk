# Top-level testbench: one Verilator build, then every run of the bench

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/rtmr_tb
BENCH_RUNS := workload rate32 txslow resets fabric lanes armskew trace equalize tags relock mismatch ts1filter ratechange
BENCH_SOURCES := model/asap7_cells.sv model/fakeram7_128x64.sv $(shell cat rtl/top.f) $(shell cat tb/bench.f)

# The build
# Verilator inlines the bench's tasks into its processes, and a process is a coroutine, which it
# cannot split: the bench's main process comes out as one function of 286,000 lines (22 MB of
# C++), two others of 78,000 and 19,000. Verilator's generated makefile compiles them at -Os
# (OPT_FAST), and GCC took about 45 minutes on the longest alone. So Verilator only writes the
# C++ here, on THREADS cores, into an emptied folder, splitting the other long functions
# (--output-split-cfuncs). The files that hold a process longer than BENCH_LONG_PROCESS lines
# (three files of the bench's initial processes, nothing of the design) move to the classes that
# the makefile compiles without optimization (OPT_SLOW); the design stays at -Os. The makefile
# then builds the program on THREADS cores.
# On 4 cores of a loaded 15-core machine the build took 48 min 51 s before (the old recipe at
# -j 4) and 2 min 21 s after; the twelve runs, with the same output, took 52 s in all instead of
# 36 s. (At -O1, those three files took 12.5 minutes, and the runs as long as before.)
BENCH_LONG_PROCESS = 10000
BENCH_SPLIT_FUNCTIONS = 1000
# build_bench: the folder to build from (the project's root or a patched copy), the bench's folder
# below it
define build_bench
	@rm -rf $(1)/$(2)/obj
	@mkdir -p $(1)/$(2)
	@echo "bench: verilating in $(1)/$(2)"
	@cd $(1) && verilator --cc --exe --main --timing -j $(THREADS) --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
		--output-split-cfuncs $(BENCH_SPLIT_FUNCTIONS) --top-module rtmr_tb --Mdir $(2)/obj -o ../rtmr_tb \
		model/asap7_cells.sv model/fakeram7_128x64.sv -f rtl/top.f -f tb/bench.f > $(2)/build.log 2>&1 \
		|| { tail -40 $(2)/build.log; exit 1; }
	@cd $(1)/$(2)/obj && awk -v limit=$(BENCH_LONG_PROCESS) 'FNR == 1 { lines = 0 } \
		/^VlCoroutine .*\) \{$$/ { lines = 1; next } \
		lines && /^\}$$/ { if (lines > limit) { print FILENAME; lines = 0; nextfile } lines = 0 } \
		lines { lines++ }' Vrtmr_tb___024root__*.cpp > long_processes.txt; \
	for file in $$(cat long_processes.txt); do \
	    class=$${file%.cpp}; \
	    sed -i "/^  $$class \\\\$$/d" Vrtmr_tb_classes.mk; \
	    echo "VM_CLASSES_SLOW += $$class" >> Vrtmr_tb_classes.mk; \
	done; \
	echo "bench: compiling, without optimization: $$(echo $$(cat long_processes.txt))"
	@MAKEFLAGS= make -C $(1)/$(2)/obj -f Vrtmr_tb.mk -j $(THREADS) >> $(1)/$(2)/build.log 2>&1 \
		|| { tail -40 $(1)/$(2)/build.log; exit 1; }
endef

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) rtl/top.f tb/bench.f tb/bench.mk
	$(call build_bench,.,$(BENCH_DIR))

bench: $(BENCH_BIN)
	@status=0; \
	for run in $(BENCH_RUNS); do \
		$(BENCH_BIN) +test=$$run > $(BENCH_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	$(MAKE) --no-print-directory bench-ahb-reset || status=1; \
	$(MAKE) --no-print-directory bench-lane || status=1; \
	exit $$status

# rtmr_lane alone with the column's pacing, each run in Verilator and in the four-state simulator
LANE_BENCH_DIR := build/lane_bench
LANE_BENCH_RUNS := tags tags32 rearm rxreset
LANE_BENCH_FILES := tb/rtmr_lane_tb.f
.PHONY: bench-lane
bench-lane:
	@mkdir -p $(LANE_BENCH_DIR)
	@verilator --binary --timing -j $(THREADS) --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
		--top-module rtmr_lane_tb --Mdir $(LANE_BENCH_DIR)/obj -o ../rtmr_lane_tb -f $(LANE_BENCH_FILES) \
		> $(LANE_BENCH_DIR)/build.log 2>&1 || { tail -40 $(LANE_BENCH_DIR)/build.log; exit 1; }
	@$(if $(SIMULATOR),,echo "bench-lane: the tool layer has no SIMULATOR"; exit 1;) \
	status=0; \
	for run in $(LANE_BENCH_RUNS); do \
		$(LANE_BENCH_DIR)/rtmr_lane_tb +test=$$run > $(LANE_BENCH_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(LANE_BENCH_DIR)/$$run.log | tail -1); \
		$(SIMULATOR) sim -f $(LANE_BENCH_FILES) --top rtmr_lane_tb --timescale 1ns/1fs +test=$$run \
			> $(LANE_BENCH_DIR)/$$run.four_state.log 2>&1; \
		four_state=$$(grep -E '^BENCH (PASS|FAIL)$$' $(LANE_BENCH_DIR)/$$run.four_state.log | tail -1); \
		echo "lane $$run: $$last; four-state: $${four_state:-no verdict}"; \
		[ "$$last" = "BENCH PASS" ] && [ "$$four_state" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# Core resets swept across the AHB slave's accesses that wait on the core, with rtmr_ahb_slave
# alone in the simulator's four states
AHB_RESET_DIR := build/ahb_reset
AHB_RESET_FILES := tb/rtmr_ahb_slave_tb.f
.PHONY: bench-ahb-reset
bench-ahb-reset:
	@mkdir -p $(AHB_RESET_DIR)
	@$(if $(simulate_four_state),,echo "ahb-reset: the tool layer has no simulate_four_state"; exit 1;) \
	$(call simulate_four_state,-f $(AHB_RESET_FILES),rtmr_ahb_slave_tb) > $(AHB_RESET_DIR)/simulation.log 2>&1; \
	status=$$?; \
	awk '/^FAIL/ && ++shown[$$2 $$9] <= 1' $(AHB_RESET_DIR)/simulation.log; \
	grep -E '^(moments failing|  [A-Za-z_ ]+, (hclk phase|all)|ERROR|Error)' $(AHB_RESET_DIR)/simulation.log; \
	last=$$(grep -E '^AHB RESET (PASS|FAIL)$$' $(AHB_RESET_DIR)/simulation.log | tail -1); \
	echo "ahb-reset: $${last:-no verdict, see $(AHB_RESET_DIR)/simulation.log}"; \
	[ $$status -eq 0 ] && [ "$$last" = "AHB RESET PASS" ]
