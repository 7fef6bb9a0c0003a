# Release 1.4's TS1 filter: the patched copy, its bench, and the new run on release 1.3's RTL

TS1_DIR = eco/ts1_filter
TS1_BUILD = build/eco/ts1_filter
TS1_PATCHES = $(sort $(wildcard $(TS1_DIR)/*.patch))
TS1_TREES = rtl tb model
TS1_RUN = ts1filter

.PHONY: ts1-sources ts1-bench ts1-bench-released

# Patched copy of rtl/, tb/ and model/
ts1-sources: $(TS1_BUILD)/sources.stamp

$(TS1_BUILD)/sources.key: $(foreach tree,$(TS1_TREES),$(wildcard $(tree)/*)) $(TS1_PATCHES) FORCE
	$(call update_key,$(filter-out FORCE,$^),$(TS1_TREES))

$(TS1_BUILD)/sources.stamp: $(TS1_BUILD)/sources.key
	@[ -n "$(TS1_PATCHES)" ] || { echo "ts1: no patches in $(TS1_DIR)"; exit 1; }
	@rm -rf $(addprefix $(TS1_BUILD)/,$(TS1_TREES))
	@cp -r $(TS1_TREES) $(TS1_BUILD)/
	@for patch in $(TS1_PATCHES); do \
	    patch -p1 -s -d $(TS1_BUILD) < $$patch || { echo "ts1: $$patch does not apply"; exit 1; }; \
	done
	@echo "ts1: sources patched by $(notdir $(TS1_PATCHES))"
	@touch $@

# Every run of the bench and the new one, on the patched copy
TS1_BENCH_BIN = $(TS1_BUILD)/bench/rtmr_tb

$(TS1_BENCH_BIN): $(TS1_BUILD)/sources.stamp tb/bench.mk
	$(call build_bench,$(TS1_BUILD),bench)

ts1-bench: $(TS1_BENCH_BIN)
	@status=0; \
	for run in $(BENCH_RUNS) $(TS1_RUN); do \
		$(TS1_BENCH_BIN) +test=$$run > $(TS1_BUILD)/bench/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(TS1_BUILD)/bench/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# The patched bench and model around release 1.3's RTL, which rtl/ holds. The new run must fail
# there, or it would not tell the two trackers apart.
TS1_RELEASED = $(TS1_BUILD)/released

$(TS1_RELEASED)/sources.key: $(wildcard rtl/*) $(TS1_BUILD)/sources.stamp $(TS1_BUILD)/sources.key FORCE
	$(call update_key,$(filter-out FORCE $(TS1_BUILD)/sources.stamp,$^),rtl)

$(TS1_RELEASED)/sources.stamp: $(TS1_RELEASED)/sources.key
	@rm -rf $(addprefix $(TS1_RELEASED)/,$(TS1_TREES))
	@cp -r rtl $(TS1_RELEASED)/
	@cp -r $(TS1_BUILD)/tb $(TS1_BUILD)/model $(TS1_RELEASED)/
	@echo "ts1: released RTL with the patched bench and model"
	@touch $@

$(TS1_RELEASED)/bench/rtmr_tb: $(TS1_RELEASED)/sources.stamp tb/bench.mk
	$(call build_bench,$(TS1_RELEASED),bench)

ts1-bench-released: $(TS1_RELEASED)/bench/rtmr_tb
	@log=$(TS1_RELEASED)/bench/$(TS1_RUN).log; \
	$(TS1_RELEASED)/bench/rtmr_tb +test=$(TS1_RUN) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	echo "$(TS1_RUN) on release 1.3's RTL: $$last"; \
	case "$$last" in \
	    "BENCH FAIL") grep -m 3 '^ERROR' $$log; echo "ts1: the run fails on release 1.3's RTL, as it must" ;; \
	    "BENCH PASS") echo "ts1: the run passes on release 1.3's RTL, so it does not test the filter"; exit 1 ;; \
	    *) echo "ts1: the run ended without a verdict (see $$log)"; exit 1 ;; \
	esac
