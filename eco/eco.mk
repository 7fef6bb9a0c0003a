# The ECO flow: a change to the released top, copied into its routed layout
#
# make eco ECO=NAME applies the patches of eco/NAME/ to a copy of rtl/, tb/ and model/ under
# build/eco/NAME, synthesizes the patched top, plans the change against the released top
# (build/flow/rtmr_top, which make builds from rtl/ first if it is missing), copies the new logic
# into that routed layout, routes the changed nets, repairs the touched paths and writes the GDS.
# eco/NAME/ holds:
#   *.patch         changes to rtl/, tb/ and model/, applied in name order by patch -p1
#   settings.tcl    the ECO stages' settings: eco_prefix, eco_chains (the scan chain of each added
#                   flop, one of its own clock domain) and eco_setup_margin
#   design.json     sign-off's design file of the patched copy, whose files lie under build/eco/NAME
# The ECO's sign-off configuration goes into signoff/, naming that design.json and the ECO layout.
# Release 1.1 was the last ECO (commit 70390ff, run R10): eco/trace_mismatch/ and
# signoff/rtmr_top_eco.toml of that commit show one. Nothing here runs in make signoff or make ci.

ECO ?=
ECO_DIR = eco/$(ECO)
ECO_BUILD = build/eco/$(ECO)
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREES = rtl tb model
ECO_TARGETS = eco eco-layout eco-sources eco-bench eco-checks eco-check-floorplan eco-equivalence eco-session

.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO)),)
# Without a name, the ECO targets only say how to name one.
$(ECO_TARGETS):
	@echo "eco: name the ECO, as in make $@ ECO=NAME, with its patches, settings.tcl and design.json in eco/NAME/"; exit 1
else

# Patched copy of the sources
eco-sources: $(ECO_BUILD)/sources.stamp

$(ECO_BUILD)/sources.key: $(foreach tree,$(ECO_TREES),$(wildcard $(tree)/*)) $(ECO_PATCHES) FORCE
	$(call update_key,$(filter-out FORCE,$^),$(ECO_TREES))

$(ECO_BUILD)/sources.stamp: $(ECO_BUILD)/sources.key
	@[ -n "$(ECO_PATCHES)" ] && [ -f $(ECO_DIR)/settings.tcl ] && [ -f $(ECO_DIR)/design.json ] \
		|| { echo "eco: $(ECO_DIR) needs its patches, settings.tcl and design.json"; exit 1; }
	@rm -rf $(addprefix $(ECO_BUILD)/,$(ECO_TREES))
	@cp -r $(ECO_TREES) $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_BUILD) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: sources patched by $(notdir $(ECO_PATCHES))"
	@touch $@

# The bench's runs on the patched RTL: those of tb/bench.mk, or others by ECO_BENCH_RUNS
ECO_BENCH_DIR = $(ECO_BUILD)/bench
ECO_BENCH_BIN = $(ECO_BENCH_DIR)/rtmr_tb
ECO_BENCH_RUNS ?= $(BENCH_RUNS)

$(ECO_BENCH_BIN): $(ECO_BUILD)/sources.stamp tb/bench.mk
	$(call build_bench,$(ECO_BUILD),bench)

eco-bench: $(ECO_BENCH_BIN)
	@status=0; \
	for run in $(ECO_BENCH_RUNS); do \
		$(ECO_BENCH_BIN) +test=$$run > $(ECO_BENCH_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(ECO_BENCH_DIR)/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Synthesis of the patched top, as the released top is synthesized
ECO_RTL = $(addprefix $(ECO_BUILD)/,$(TOP_RTL))

$(ECO_BUILD)/synth.key: $(ECO_BUILD)/sources.stamp $(ECO_BUILD)/sources.key constraints/rtmr_top.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call update_key,$(filter-out FORCE $(ECO_BUILD)/sources.stamp,$^) $(ECO_RTL),$(rtmr_top_SYNTH_LIBS) $(rtmr_top_SYNTH_LEFS) $(rtmr_top_BLACKBOX))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.key
	@mkdir -p $(ECO_BUILD)/logs
	@echo "synthesis: rtmr_top, patched"
	@$(call synthesize,rtmr_top,$(ECO_BUILD)/synth,constraints/rtmr_top.func.sdc,$(rtmr_top_SYNTH_LIBS),$(rtmr_top_SYNTH_LEFS),$(rtmr_top_BLACKBOX),$(ECO_RTL)) \
		> $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@cp $(ECO_BUILD)/synth/synth.v $@

# ECO plan: new logic of the patched netlist against the released one and its layout
RELEASED_TOP = $(BUILD_FLOW)/rtmr_top
ECO_LIBERTY = $(slow_libs) $(SRAM_LIB) $(LANE_VIEWS)/rtmr_lane_slow.lib

$(ECO_BUILD)/plan.key: $(ECO_BUILD)/1_synth.v $(RELEASED_TOP)/1_synth.v $(RELEASED_TOP)/final.v eco/eco_netlist.py FORCE
	$(call update_key,$(filter-out FORCE,$^) $(ECO_BUILD)/synth/registers.tsv $(RELEASED_TOP)/synth/registers.tsv,$(ECO_LIBERTY))

$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/plan.key
	@echo "eco: plan"
	@python3 eco/eco_netlist.py --released $(RELEASED_TOP)/1_synth.v --released-registers $(RELEASED_TOP)/synth/registers.tsv \
		--patched $(ECO_BUILD)/1_synth.v --patched-registers $(ECO_BUILD)/synth/registers.tsv \
		--layout $(RELEASED_TOP)/final.v --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_BUILD)/plan.txt \
		> $(ECO_BUILD)/logs/plan.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/plan.log; rm -f $@; exit 1; }

# ECO layout stages on the released routed top, each from the checkpoint before it
# run_eco: script, input database, log name, more variables
define run_eco
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco layout: $(3)"
	@LEVEL=rtmr_top OUT=$(ECO_BUILD) SDC=constraints/rtmr_top.func.sdc OTHER_SDC=constraints/rtmr_top.shift.sdc \
	LEFS="$(rtmr_top_LEFS)" LIBS="$(rtmr_top_LIBS)" IN_DB=$(2) ECO_PLAN=$(ECO_BUILD)/plan.tcl \
	ECO_SETTINGS=$(ECO_DIR)/settings.tcl $(4) \
	$(LAYOUT) $(1) > $(ECO_BUILD)/logs/$(3).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(3).log; exit 1; }
endef
ECO_STAGE_SCRIPTS = $(STAGE_SCRIPTS) flow/rtmr_top.tcl $(ECO_DIR)/settings.tcl constraints/rtmr_top.func.sdc constraints/rtmr_top.shift.sdc

$(ECO_BUILD)/edit.key: $(ECO_BUILD)/plan.tcl $(RELEASED_TOP)/final.odb eco/eco_edit.tcl $(ECO_STAGE_SCRIPTS) FORCE
	$(call update_key,$(filter-out FORCE,$^),$(rtmr_top_LIBS) $(rtmr_top_LEFS))
$(ECO_BUILD)/1_edit.odb: $(ECO_BUILD)/edit.key
	$(call run_eco,eco/eco_edit.tcl,$(RELEASED_TOP)/final.odb,1_edit)

# A session on an ECO checkpoint, for a look at its paths (make eco-session ECO_DB=... SCRIPT=...)
eco-session:
	@LEVEL=rtmr_top OUT=$(ECO_BUILD)/session SDC=constraints/rtmr_top.func.sdc OTHER_SDC=constraints/rtmr_top.shift.sdc \
	LEFS="$(rtmr_top_LEFS)" LIBS="$(rtmr_top_LIBS)" $(if $(FAST),FAST_LIBS="$(rtmr_top_FAST_LIBS)") IN_DB=$(ECO_DB) \
	ECO_PLAN=$(ECO_BUILD)/plan.tcl ECO_SETTINGS=$(ECO_DIR)/settings.tcl $(LAYOUT) $(SCRIPT)

# Detailed routing of the changed nets, then repair of the touched paths on extracted parasitics
$(ECO_BUILD)/route.key: $(ECO_BUILD)/1_edit.odb eco/eco_route.tcl $(ECO_STAGE_SCRIPTS) FORCE
	$(call update_key,$(filter-out FORCE,$^),$(rtmr_top_LIBS) $(rtmr_top_LEFS))
$(ECO_BUILD)/2_route.odb: $(ECO_BUILD)/route.key
	$(call run_eco,eco/eco_route.tcl,$(ECO_BUILD)/1_edit.odb,2_route)

$(ECO_BUILD)/repair.key: $(ECO_BUILD)/2_route.odb eco/eco_repair.tcl $(ECO_STAGE_SCRIPTS) FORCE
	$(call update_key,$(filter-out FORCE,$^),$(rtmr_top_LIBS) $(rtmr_top_FAST_LIBS) $(rtmr_top_LEFS))
$(ECO_BUILD)/3_repair.odb: $(ECO_BUILD)/repair.key
	$(call run_eco,eco/eco_repair.tcl,$(ECO_BUILD)/2_route.odb,3_repair,$(call with_fast,rtmr_top))

# Antenna check, fill, supplies and the final views, by the released finish stage
$(ECO_BUILD)/final.key: $(ECO_BUILD)/3_repair.odb flow/finish.tcl $(ECO_STAGE_SCRIPTS) FORCE
	$(call update_key,$(filter-out FORCE,$^),$(rtmr_top_LIBS) $(rtmr_top_LEFS))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.key
	$(call run_eco,flow/finish.tcl,$(ECO_BUILD)/3_repair.odb,final)

# GDS, with the released lane's
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(BUILD_FLOW)/rtmr_lane/final.gds flow/gds.py
	@echo "gds: rtmr_top, ECO"
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(rtmr_top_LEFS)" -rd layouts="$(CELL_GDS) $(BUILD_FLOW)/rtmr_lane/final.gds" \
		-rd abstracts="fakeram7_128x64" -rd out=$@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

eco-layout: $(ECO_BUILD)/final.gds
eco: eco-layout $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/reset_outputs.f

# The scan chain list of the ECO layout: the released one, with the new lengths and last flops of
# the chains that gained flops, each in its own domain
$(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final.odb $(RELEASED_TOP)/scan_chains.txt
	@awk -F '\t' -v OFS='\t' 'FNR == NR { if ($$1 == "chain") { count[$$2] = $$3; n = split($$5, names, " "); last[$$2] = names[n] } next } \
		$$1 in count { $$3 = count[$$1]; $$5 = last[$$1] } { print }' \
		$(ECO_BUILD)/reports/eco_edit.txt $(RELEASED_TOP)/scan_chains.txt > $@

# The own checks on the ECO layout, with the released lane, and the four-state reset check on
# the patched RTL
ECO_CHECKS_OUT = build/checks/eco/$(ECO)
$(ECO_BUILD)/reset_outputs.f: $(ECO_BUILD)/sources.stamp checks/reset_outputs.f
	@{ sed 's#^#$(ECO_BUILD)/#' $(ECO_BUILD)/rtl/top.f > $(ECO_BUILD)/top.f; \
	   sed 's#^-f rtl/top.f#-f $(ECO_BUILD)/top.f#' checks/reset_outputs.f; } > $@
eco_checks = $(CHECKS_MAKE) TOP_FINAL=$(ECO_BUILD)/final CHECKS_OUT=$(ECO_CHECKS_OUT) RESET_OUTPUTS_FILES=$(ECO_BUILD)/reset_outputs.f
eco-checks: $(ECO_BUILD)/final.gds $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/reset_outputs.f
	@failed=; for target in check-flat-timing check-clock-tree check-channels check-gray-buses check-slvt check-scan-shift \
	    check-reset-outputs eco-check-floorplan; do \
	    echo "== $$target"; $(eco_checks) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; echo "checks: all passed"
# The floorplan and scan check on the ECO layout, which holds every chain to one clock domain
eco-check-floorplan: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_CHECKS_OUT)
	@LEVEL=rtmr_top OUT=$(ECO_CHECKS_OUT) SDC=constraints/rtmr_top.func.sdc LEFS="$(rtmr_top_LEFS)" \
	    LIBS="$(rtmr_top_LIBS)" IN_DB=$(ECO_BUILD)/final.odb $(LAYOUT) flow/check_floorplan.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|      |check_floorplan|Error)'; exit $${PIPESTATUS[0]}

# Equivalence of the ECO layout's netlist with the patched RTL, the lanes compared at their pins
eco-equivalence: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/equivalence
	$(call prove_equal,rtmr_top,$(ECO_BUILD)/final.v,$(ECO_BUILD)/synth/stages,$(ECO_RTL),$(rtmr_top_SYNTH_LIBS),core_clk tx_clk hclk test_clk,rtmr_lane,$(realpath $(ECO_BUILD))/equivalence)

endif
