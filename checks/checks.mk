# The project's own sign-off scripts, for the targets that the sign-off command does not measure

CHECKS_OUT = build/checks
CHECK_TIMEOUT ?= 3600
CHECK_LAYOUT = timeout $(CHECK_TIMEOUT) $(LAYOUT)

# Targets of the specification
UTILIZATION_PCT = 58
UTILIZATION_TOLERANCE_PCT = 1.5
CHANNEL_UM = 12
LANE_SKEW_PS = 80
ACROSS_SKEW_PS = 100
PIN_INSERTION_PS = 350
SOURCE_INSERTION_PS = 600
GRAY_BIT_DELAY_PS = 800
GRAY_BUS_SPREAD_PS = 200
SLVT_PCT = 25

# Targets of release 1.2: two thirds of release 1.1's 2,617 delay cells in the lane, and 4,000 at
# the top
DELAY_CELLS_rtmr_lane = 1744
DELAY_CELLS_rtmr_top = 4000
# and no larger SLVT share than release 1.1's (R10), under the specification's 25%
SLVT_PCT_rtmr_lane = 4.59
SLVT_PCT_rtmr_top = 15.87

# A spare island lies in its domain's region when its centre is at most this far (um, Manhattan)
# from a register of the domain.
SPARE_REGION_UM = 10

# Designs under check
# The routed databases with their netlists and extracted parasitics, or earlier checkpoints by
# LANE_FINAL and TOP_FINAL (for instance LANE_FINAL=build/flow/rtmr_lane/8_cts). ASAP7 has one
# set of extraction rules, so one file of parasitics serves both corners. Before routing,
# rtmr_lane_PARASITICS= and rtmr_top_PARASITICS= have the Gray-bus report estimate them from the
# placement. Utilization is that of the placed scan netlist.
LANE_FINAL ?= $(BUILD_FLOW)/rtmr_lane/final
TOP_FINAL ?= $(BUILD_FLOW)/rtmr_top/final
rtmr_lane_PARASITICS ?= $(LANE_FINAL).spef
rtmr_top_PARASITICS ?= $(TOP_FINAL).spef
LANE_PLACED ?= $(BUILD_FLOW)/rtmr_lane/6_place

# Sub-makes read the same makefile as this one.
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_TARGETS = check-flat-timing check-clock-tree check-utilization check-channels check-gray-buses check-slvt \
	check-delay-cells check-scan-shift check-reset-outputs check-spares
.PHONY: checks check-cases parasitics-estimate $(CHECK_TARGETS)

# Every check runs, and the failed ones are named at the end.
checks:
	@failed=; for target in $(CHECK_TARGETS); do \
	    echo "== $$target"; $(CHECKS_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; echo "checks: all passed"

# run_check: script, log, variables
# Only the verdicts and errors are shown; the log keeps the rest.
define run_check
	@mkdir -p $(dir $(2))
	@$(3) $(CHECK_LAYOUT) $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error|\[ERROR|Lanes:|Parasitics:|Report:|Table:|Paths:)|: (all passed|[0-9]+ failed)$$' $(2); \
	if [ $$status -eq 124 ]; then echo "$(1): stopped after $(CHECK_TIMEOUT) s"; fi; exit $$status
endef

# The libraries and views of a level, for a database check
level_files = LEVEL=$(1) OUT=$(CHECKS_OUT)/$(1) SDC=constraints/$(1).func.sdc LEFS="$($(1)_LEFS)" LIBS="$($(1)_LIBS)"

# Flat timing
# Setup and hold at the slow, typical and fast corners in both modes, one session each, with
# every lane copy in the top. The lanes' own crossings are added in functional mode.
corner_libs_SS = $(slow_libs) $(SRAM_LIB)
corner_libs_TT = $(typical_libs) $(SRAM_LIB)
corner_libs_FF = $(fast_libs) $(SRAM_LIB)
mode_sdc_func = constraints/rtmr_top.func.sdc checks/flat.sdc
mode_sdc_shift = constraints/rtmr_top.shift.sdc
# flat_files: corner, mode
flat_files = TOP=rtmr_top LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" LIBS="$(corner_libs_$(1))" \
	LANE_NETLIST=$(LANE_FINAL).v TOP_NETLIST=$(TOP_FINAL).v LANE_SPEF=$(rtmr_lane_PARASITICS) \
	TOP_SPEF=$(rtmr_top_PARASITICS) SDC="$(mode_sdc_$(2))" CORNER=$(1) MODE=$(2)
check-flat-timing:
	@failed=0; for session in SS-func SS-shift TT-func TT-shift FF-func FF-shift; do \
	    $(CHECKS_MAKE) flat-timing-$$session || failed=1; \
	done; exit $$failed
flat-timing-%:
	$(call run_check,checks/flat_timing.tcl,$(CHECKS_OUT)/flat_timing/$*.log,\
		$(call flat_files,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) OUT=$(CHECKS_OUT)/flat_timing/$*)

# Clock skew and insertion, flat at the slow corner
clock_tree_limits = SHARED_CLOCKS="core_clk tx_clk" LANE_SKEW_PS=$(LANE_SKEW_PS) ACROSS_SKEW_PS=$(ACROSS_SKEW_PS) \
	PIN_INSERTION_PS=$(PIN_INSERTION_PS) SOURCE_INSERTION_PS=$(SOURCE_INSERTION_PS)
check-clock-tree:
	$(call run_check,checks/clock_tree.tcl,$(CHECKS_OUT)/clock_tree/clock_tree.log,\
		$(call flat_files,SS,func) $(clock_tree_limits) OUT=$(CHECKS_OUT)/clock_tree)

# Utilization of the lane and channels of the top
check-utilization:
	$(call run_check,checks/utilization.tcl,$(CHECKS_OUT)/rtmr_lane/utilization.log,\
		$(call level_files,rtmr_lane) IN_DB=$(LANE_PLACED).odb TARGET_PCT=$(UTILIZATION_PCT) TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT))
check-channels:
	$(call run_check,checks/channels.tcl,$(CHECKS_OUT)/rtmr_top/channels.log,\
		$(call level_files,rtmr_top) IN_DB=$(TOP_FINAL).odb LANE=rtmr_lane CHANNEL_UM=$(CHANNEL_UM))

# Gray buses and SLVT share of each level
gray_limits = GRAY_REGISTERS='*gray*' BIT_DELAY_PS=$(GRAY_BIT_DELAY_PS) BUS_SPREAD_PS=$(GRAY_BUS_SPREAD_PS)
check-gray-buses:
	@failed=0; \
	$(CHECKS_MAKE) gray-buses-rtmr_lane DB=$(LANE_FINAL) || failed=1; \
	$(CHECKS_MAKE) gray-buses-rtmr_top DB=$(TOP_FINAL) || failed=1; \
	exit $$failed
gray-buses-%:
	$(call run_check,checks/gray_buses.tcl,$(CHECKS_OUT)/$*/gray_buses.log,\
		$(call level_files,$*) IN_DB=$(DB).odb SPEF="$($*_PARASITICS)" $(gray_limits))

slvt_limits = SLVT_CELLS='*_ASAP7_75t_SL'
check-slvt:
	@failed=0; \
	$(CHECKS_MAKE) slvt-rtmr_lane DB=$(LANE_FINAL) || failed=1; \
	$(CHECKS_MAKE) slvt-rtmr_top DB=$(TOP_FINAL) || failed=1; \
	exit $$failed
slvt-%:
	$(call run_check,checks/slvt.tcl,$(CHECKS_OUT)/$*/slvt.log,\
		$(call level_files,$*) IN_DB=$(DB).odb $(slvt_limits) SLVT_PCT=$(SLVT_PCT_$*))

# Delay cells of each level, from the classification of the cells that layout added
check-delay-cells: classify-cells
	@failed=0; for level in rtmr_lane rtmr_top; do \
	    python3 checks/delay_cells.py $(BUILD_FLOW)/$$level/reports/added_cells.txt $$level \
	        $$([ $$level = rtmr_lane ] && echo $(DELAY_CELLS_rtmr_lane) || echo $(DELAY_CELLS_rtmr_top)) || failed=1; \
	done; exit $$failed

# Spares that a change uses in the lane, as its ECO lists them (island, instance, class, master,
# function and place, after a comment line and a header row). Release 1.3 uses none, and the
# top's own spares stay free.
LANE_USED_SPARES ?=
used_spares_rtmr_lane = $(LANE_USED_SPARES)
used_spares_rtmr_top =

# Scan shift through every chain of each level, the lane copies' chains included at the top
# The flow writes each level's chain list beside its checkpoints. The flops off the chains are
# accounted for by name, the used spare flops of the lane's list among them.
scan_lane = --top rtmr_lane --netlist $(LANE_FINAL).v --chains $(dir $(LANE_FINAL))scan_chains.txt \
	$(if $(LANE_USED_SPARES),--used-spares $(LANE_USED_SPARES))
scan_top = --top rtmr_top --netlist $(TOP_FINAL).v --chains $(dir $(TOP_FINAL))scan_chains.txt \
	--lane rtmr_lane --lane-netlist $(LANE_FINAL).v --lane-chains $(dir $(LANE_FINAL))scan_chains.txt \
	$(if $(LANE_USED_SPARES),--lane-used-spares $(LANE_USED_SPARES))
check-scan-shift:
	@failed=0; \
	python3 checks/scan_shift.py $(scan_lane) --libs $(slow_libs) --out $(CHECKS_OUT)/rtmr_lane/scan_shift \
	    --timeout $(CHECK_TIMEOUT) || failed=1; \
	python3 checks/scan_shift.py $(scan_top) --libs $(slow_libs) --models model/fakeram7_128x64.sv \
	    --out $(CHECKS_OUT)/rtmr_top/scan_shift --timeout $(CHECK_TIMEOUT) || failed=1; \
	exit $$failed

# Spare cells of each level, and of the placed lane alone for CI
# spare_files: level, database without its extension
spare_files = SPARE_REGION_UM=$(SPARE_REGION_UM) SHIFT_SDC=constraints/$(1).shift.sdc CHAINS=$(dir $(2))scan_chains.txt \
	USED_SPARES=$(used_spares_$(1))
check-spares:
	@failed=0; \
	$(CHECKS_MAKE) spares-rtmr_lane DB=$(LANE_FINAL) || failed=1; \
	$(CHECKS_MAKE) spares-rtmr_top DB=$(TOP_FINAL) || failed=1; \
	exit $$failed
.PHONY: check-spares-placed
check-spares-placed:
	@$(CHECKS_MAKE) spares-rtmr_lane DB=$(LANE_PLACED)
spares-%:
	$(call run_check,checks/spares.tcl,$(CHECKS_OUT)/$*/spares_$(notdir $(DB)).log,\
		$(call level_files,$*) IN_DB=$(DB).odb $(call spare_files,$*,$(DB)) TABLE=$(CHECKS_OUT)/$*/spares_$(notdir $(DB)).tsv)

# Control outputs after reset, in the simulator's four states
# simulate_four_state comes from the tool layer: sources and file lists, then the top modules.
reset_log = $(CHECKS_OUT)/reset_outputs/simulation.log
RESET_OUTPUTS_FILES ?= checks/reset_outputs.f
# reset_outputs: extra sources and tops, log
define reset_outputs
	@mkdir -p $(dir $(2))
	@$(if $(simulate_four_state),,echo "reset outputs: the tool layer has no simulate_four_state"; exit 1;) \
	timeout $(CHECK_TIMEOUT) $(call simulate_four_state,-f $(RESET_OUTPUTS_FILES) $(word 1,$(1)),reset_outputs_tb $(word 2,$(1))) \
	    > $(2) 2>&1; status=$$?; \
	grep -E '^(ERROR|Error|RESET OUTPUTS)' $(2) | head -20; \
	[ $$status -eq 0 ] && grep -q '^RESET OUTPUTS KNOWN' $(2)
endef
check-reset-outputs:
	$(call reset_outputs,,$(reset_log))

# Bad inputs
# Each script must fail on its own bad input from tests/cases, with the message that the input
# should cause. The flat cases take parasitics estimated from the placement, since only the
# routed layouts have extracted ones.
CASES_OUT = $(CHECKS_OUT)/cases
ESTIMATE_OUT = $(CHECKS_OUT)/estimate
# expect_case_failure: name, command, log, message
# (The flow's own expect_failure, for check-faults, has other arguments.)
define expect_case_failure
	@mkdir -p $(CASES_OUT)
	@if $(2) > $(strip $(3)) 2>&1; then echo "check-cases: $(1) passed its bad input"; exit 1; \
	elif ! grep -Eq '$(strip $(4))' $(3); then echo "check-cases: $(1) failed, but not with '$(strip $(4))'"; tail -5 $(3); exit 1; \
	else echo "check-cases: $(1) failed: $$(grep -Em1 '$(strip $(4))' $(3))"; fi
endef
estimate_files = LANE_SPEF=$(ESTIMATE_OUT)/rtmr_lane.spef TOP_SPEF=$(ESTIMATE_OUT)/rtmr_top.spef
parasitics-estimate:
	$(call run_check,checks/estimate_parasitics.tcl,$(ESTIMATE_OUT)/rtmr_lane.log,\
		$(call level_files,rtmr_lane) IN_DB=$(LANE_FINAL).odb SPEF=$(ESTIMATE_OUT)/rtmr_lane.spef)
	$(call run_check,checks/estimate_parasitics.tcl,$(ESTIMATE_OUT)/rtmr_top.log,\
		$(call level_files,rtmr_top) IN_DB=$(TOP_FINAL).odb SPEF=$(ESTIMATE_OUT)/rtmr_top.spef)
check-cases: parasitics-estimate
	$(call expect_case_failure,flat_timing,$(call flat_files,SS,func) $(estimate_files) OUT=$(CASES_OUT)/flat_timing \
		CASE=tests/cases/slow_core_clock.tcl $(CHECK_LAYOUT) checks/flat_timing.tcl,$(CASES_OUT)/flat_timing.log,^FAIL +setup slack)
	$(call expect_case_failure,clock_tree,$(call flat_files,SS,func) $(estimate_files) $(clock_tree_limits) \
		OUT=$(CASES_OUT)/clock_tree CASE=tests/cases/late_clock_leaf.tcl $(CHECK_LAYOUT) checks/clock_tree.tcl,\
		$(CASES_OUT)/clock_tree.log,^FAIL +skew of each clock within a lane)
	$(column_skew_case)
	$(call expect_case_failure,utilization,$(call level_files,rtmr_lane) OUT=$(CASES_OUT) IN_DB=$(LANE_PLACED).odb \
		TARGET_PCT=$(UTILIZATION_PCT) TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) CASE=tests/cases/crowded_lane.tcl \
		$(CHECK_LAYOUT) checks/utilization.tcl,$(CASES_OUT)/utilization.log,^FAIL +utilization)
	$(call expect_case_failure,channels,$(call level_files,rtmr_top) OUT=$(CASES_OUT) IN_DB=$(TOP_FINAL).odb LANE=rtmr_lane \
		CHANNEL_UM=$(CHANNEL_UM) CASE=tests/cases/wide_channel.tcl $(CHECK_LAYOUT) checks/channels.tcl,\
		$(CASES_OUT)/channels.log,^FAIL +channel .* and column)
	$(call expect_case_failure,gray_buses,$(call level_files,rtmr_lane) OUT=$(CASES_OUT) IN_DB=$(LANE_FINAL).odb SPEF= \
		$(gray_limits) CASE=tests/cases/slow_gray_bit.tcl $(CHECK_LAYOUT) checks/gray_buses.tcl,\
		$(CASES_OUT)/gray_buses.log,^FAIL +u_dn_buffer.write_gray)
	$(call expect_case_failure,slvt,$(call level_files,rtmr_lane) OUT=$(CASES_OUT) IN_DB=$(LANE_FINAL).odb \
		$(slvt_limits) SLVT_PCT=$(SLVT_PCT) CASE=tests/cases/slvt_swap.tcl $(CHECK_LAYOUT) checks/slvt.tcl,\
		$(CASES_OUT)/slvt.log,^FAIL +rtmr_lane: .* SLVT)
	$(call expect_case_failure,scan_shift,python3 checks/scan_shift.py $(scan_lane) --libs $(slow_libs) \
		--case tests/cases/stuck_scan_input.sv --out $(CASES_OUT)/scan_shift --timeout $(CHECK_TIMEOUT),$(CASES_OUT)/scan_shift.log,\
		^FAIL +chain at scan port 5 .* does not shift)
	$(call expect_case_failure,delay_cells,python3 checks/delay_cells.py $(BUILD_FLOW)/rtmr_lane/reports/added_cells.txt \
		rtmr_lane 100,$(CASES_OUT)/delay_cells.log,^FAIL +rtmr_lane: [0-9]+ delay cells, at most 100)
	$(call expect_case_failure,reset_outputs,$(CHECKS_MAKE) reset-outputs-case,\
		$(CASES_OUT)/reset_outputs.log,us_tx_valid_3 is unknown)
	$(call expect_case_failure,trace_proof,$(CHECKS_MAKE) trace-proof-no-subtraction,$(CASES_OUT)/trace_proof.log,failed assertion trace_miter\.\\sram\[[0-9]+\]\.sram_wd at .* step [0-9]+)
	$(spare_cases)
	$(used_spare_scan_cases)
	@$(CHECKS_MAKE) check-case-classify-spares
.PHONY: reset-outputs-case
reset-outputs-case:
	$(call reset_outputs,tests/cases/unknown_valid.sv unknown_valid,$(CASES_OUT)/reset_outputs_simulation.log)

# A late SRAM clock pin, which only the column's own skew and the skew across the partitions
# count, so both must fail on it
define column_skew_case
	$(call expect_case_failure,column_skew,$(call flat_files,SS,func) $(estimate_files) $(clock_tree_limits) \
		OUT=$(CASES_OUT)/column_skew CASE=tests/cases/late_sram_clock.tcl $(CHECK_LAYOUT) checks/clock_tree.tcl,\
		$(CASES_OUT)/column_skew.log,^FAIL +skew of core_clk within the column .* latest u_sram_0.u_macro/)
	@grep -Eq '^FAIL +skew of core_clk across the partitions .* to u_sram_0.u_macro/' $(CASES_OUT)/column_skew.log \
		|| { echo "check-cases: column_skew left the skew across the partitions passing"; exit 1; }
endef
.PHONY: check-case-column-skew
check-case-column-skew: parasitics-estimate
	$(column_skew_case)

# expect_case_pass: name, command, log, line that the pass prints
define expect_case_pass
	@mkdir -p $(CASES_OUT)
	@if ! $(2) > $(strip $(3)) 2>&1; then echo "check-cases: $(1) failed"; grep -E '^(FAIL|Error)' $(3) | head -5; exit 1; \
	elif ! grep -Eq '$(strip $(4))' $(3); then echo "check-cases: $(1) passed, but without '$(strip $(4))'"; exit 1; \
	else echo "check-cases: $(1) passed: $$(grep -Em1 '$(strip $(4))' $(3))"; fi
endef

# A spare gate removed and a spare input left floating, on the placed lane, which CI has without
# any routed layout. Then a change planted on spares of the same lane: with its list it passes the
# spares check and the floorplan check's count of flops off the chains, with its flop left off the
# list it fails both, and with a tied spare added to the list it fails the spares check.
USED_CASE = USED_SPARES=tests/cases/spare_used.tsv
UNLISTED_CASE = USED_SPARES=tests/cases/spare_used_unlisted.tsv
TIED_CASE = USED_SPARES=tests/cases/spare_used_tied.tsv
spare_case = $(call level_files,rtmr_lane) OUT=$(CASES_OUT) IN_DB=$(LANE_PLACED).odb \
	$(call spare_files,rtmr_lane,$(LANE_PLACED)) TABLE=$(CASES_OUT)/$(1).tsv CASE=tests/cases/spare_used.tcl
floorplan_case = LEVEL=rtmr_lane OUT=$(CASES_OUT) SDC=constraints/rtmr_lane.func.sdc LEFS="$(rtmr_lane_LEFS)" \
	LIBS="$(rtmr_lane_LIBS)" IN_DB=$(LANE_PLACED).odb CASE=tests/cases/spare_used.tcl
define spare_cases
	$(call expect_case_failure,spare_removed,$(call level_files,rtmr_lane) OUT=$(CASES_OUT) IN_DB=$(LANE_PLACED).odb \
		$(call spare_files,rtmr_lane,$(LANE_PLACED)) TABLE=$(CASES_OUT)/spare_removed.tsv CASE=tests/cases/spare_removed.tcl \
		$(CHECK_LAYOUT) checks/spares.tcl,$(CASES_OUT)/spare_removed.log,^FAIL +present by class and region: .* has [0-9]+ of [0-9]+ )
	$(call expect_case_failure,spare_floating,$(call level_files,rtmr_lane) OUT=$(CASES_OUT) IN_DB=$(LANE_PLACED).odb \
		$(call spare_files,rtmr_lane,$(LANE_PLACED)) TABLE=$(CASES_OUT)/spare_floating.tsv CASE=tests/cases/spare_floating.tcl \
		$(CHECK_LAYOUT) checks/spares.tcl,$(CASES_OUT)/spare_floating.log,^FAIL +tied: .* is unconnected)
	$(call expect_case_pass,spare_used,$(call spare_case,spare_used) $(USED_CASE) CASE_NETLIST=$(CASES_OUT)/spare_used.v \
		$(CHECK_LAYOUT) checks/spares.tcl,$(CASES_OUT)/spare_used.log,^PASS +used as listed: 2 spares)
	$(call expect_case_failure,spare_unlisted,$(call spare_case,spare_unlisted) $(UNLISTED_CASE) $(CHECK_LAYOUT) checks/spares.tcl,\
		$(CASES_OUT)/spare_unlisted.log,^FAIL +tied: .* spare_core_clk_0_dff_0 is in use but not listed as used)
	$(call expect_case_failure,spare_listed_tied,$(call spare_case,spare_listed_tied) $(TIED_CASE) $(CHECK_LAYOUT) checks/spares.tcl,\
		$(CASES_OUT)/spare_listed_tied.log,^FAIL +used as listed: .* spare_core_clk_0_inv_1 is still tied)
	$(call expect_case_pass,floorplan_spare_used,$(floorplan_case) $(USED_CASE) $(CHECK_LAYOUT) flow/check_floorplan.tcl,\
		$(CASES_OUT)/floorplan_spare_used.log,^PASS +only reset synchronizers, .* 1 used spare flops)
	$(call expect_case_failure,floorplan_spare_unlisted,$(floorplan_case) $(UNLISTED_CASE) $(CHECK_LAYOUT) flow/check_floorplan.tcl,\
		$(CASES_OUT)/floorplan_spare_unlisted.log,^FAIL +only reset synchronizers, .* spare_core_clk_0_dff_0 in use, not listed)
endef

# The planted change's netlist, which the clean spare case writes, through the scan shift with and
# without its flop on the list
spare_scan_case = python3 checks/scan_shift.py --top rtmr_lane --netlist $(CASES_OUT)/spare_used.v \
	--chains $(dir $(LANE_PLACED))scan_chains.txt --libs $(slow_libs) --timeout $(CHECK_TIMEOUT)
define used_spare_scan_cases
	$(call expect_case_pass,scan_shift_spare_used,$(spare_scan_case) --used-spares tests/cases/spare_used.tsv \
		--out $(CASES_OUT)/scan_shift_spare_used,$(CASES_OUT)/scan_shift_spare_used.log,^PASS +rtmr_lane: .* 1 used spare flops)
	$(call expect_case_failure,scan_shift_spare_unlisted,$(spare_scan_case) --used-spares tests/cases/spare_used_unlisted.tsv \
		--out $(CASES_OUT)/scan_shift_spare_unlisted,$(CASES_OUT)/scan_shift_spare_unlisted.log,\
		^FAIL +rtmr_lane: .* spare spare_core_clk_0_dff_0 is in use and not listed as used)
endef
# The lane's graph of cells without its tie cells, as the classification wrote it for release
# 1.3, which must fail the count of spares against the islands
CLASSIFY_CASE = $(CASES_OUT)/classify/rtmr_lane
.PHONY: check-case-classify-spares
check-case-classify-spares: $(BUILD_FLOW)/rtmr_lane/reports/added_cells.txt
	@mkdir -p $(CLASSIFY_CASE)/classify
	@cp $(BUILD_FLOW)/rtmr_lane/spares.txt $(CLASSIFY_CASE)/
	@cp $(foreach view,$(CLASSIFY_VIEWS),$(BUILD_FLOW)/rtmr_lane/classify/rtmr_lane.$(view).txt) $(CLASSIFY_CASE)/classify/
	@awk -F '\t' '!($$1 == "inst" && $$3 ~ /^TIE/)' $(BUILD_FLOW)/rtmr_lane/classify/rtmr_lane.graph.txt \
		> $(CLASSIFY_CASE)/classify/rtmr_lane.graph.txt
	$(call expect_case_failure,classify_spares,python3 flow/classify_cells.py $(CLASSIFY_CASE)/classify rtmr_lane \
		$(BUILD_FLOW)/rtmr_lane/1_synth.v $(CLASSIFY_MARGIN) $(CLASSIFY_CASE)/added_cells.txt,$(CASES_OUT)/classify_spares.log,\
		^FAIL +rtmr_lane: [0-9]+ spare cells in the graph, [0-9]+ in the 6 islands)

.PHONY: check-cases-spares check-cases-spare-scan
check-cases-spares:
	$(spare_cases)
check-cases-spare-scan: check-cases-spares
	$(used_spare_scan_cases)
