# Release 1.4, the TS1 filter: views and GDS of the ECO lane, the top's GDS with it, the own checks
# and the timing model check

TS1_ECO_BUILD ?= build/eco/ts1_filter
TS1_ECO_LANE = $(TS1_ECO_BUILD)/lane
TS1_ECO_TOP = $(TS1_ECO_BUILD)/top
TS1_ECO_VIEWS = $(TS1_ECO_LANE)/views
TS1_ECO_CHECKS_OUT ?= build/checks/eco/ts1_filter
TS1_ECO_HANDOFF ?= build/handoff/ts1_filter
TS1_ECO_LANE_DESIGN ?= eco/ts1_filter/lane.json
TS1_ECO_TOP_DESIGN ?= eco/ts1_filter/top.json
TS1_ECO_LANE_REPORT ?= build/signoff/rtmr_lane_eco/report.json
TS1_ECO_TOP_REPORT ?= build/signoff/rtmr_top_eco/report.json

.PHONY: ts1-views ts1-gds ts1-layout ts1-checks ts1-handoff

ts1-views: $(TS1_ECO_VIEWS)/rtmr_lane.lef $(TS1_ECO_VIEWS)/rtmr_lane_slow.lib $(TS1_ECO_VIEWS)/rtmr_lane_typical.lib \
	$(TS1_ECO_VIEWS)/rtmr_lane_fast.lib
ts1-gds: $(TS1_ECO_LANE)/final.gds $(TS1_ECO_TOP)/final.gds
ts1-layout: ts1-views ts1-gds

# Lane views
# Written as the released lane's are in flow/flow.mk, with the same constraints, one corner a
# session, from the ECO lane's database and extracted parasitics.
$(TS1_ECO_VIEWS)/views.sdc: $(BUILD_FLOW)/rtmr_lane/views/views.sdc
	@mkdir -p $(@D)
	cp $< $@

$(TS1_ECO_VIEWS)/views.key: $(TS1_ECO_LANE)/final.odb $(TS1_ECO_LANE)/final.spef $(TS1_ECO_VIEWS)/views.sdc \
	$(STAGE_SCRIPTS) flow/rtmr_lane.tcl flow/views.tcl FORCE
	$(call update_key,$(filter-out FORCE,$^),$(rtmr_lane_LEFS) $(slow_libs) $(typical_libs) $(fast_libs))

# ts1_eco_views: corner, libraries
define ts1_eco_views
	@mkdir -p $(TS1_ECO_LANE)/logs
	@echo "views: rtmr_lane ECO, $(1)"
	@LEVEL=rtmr_lane OUT=$(TS1_ECO_LANE) IN_DB=$(TS1_ECO_LANE)/final.odb SDC=$(TS1_ECO_VIEWS)/views.sdc \
	VIEWS=$(TS1_ECO_VIEWS) CORNER=$(1) LEFS="$(rtmr_lane_LEFS)" LIBS="$(2)" $(LAYOUT) flow/views.tcl \
	> $(TS1_ECO_LANE)/logs/views_$(1).log 2>&1 || { tail -20 $(TS1_ECO_LANE)/logs/views_$(1).log; exit 1; }
endef
$(TS1_ECO_VIEWS)/rtmr_lane_slow.lib $(TS1_ECO_VIEWS)/rtmr_lane.lef &: $(TS1_ECO_VIEWS)/views.key
	$(call ts1_eco_views,slow,$(slow_libs))
$(TS1_ECO_VIEWS)/rtmr_lane_typical.lib: $(TS1_ECO_VIEWS)/views.key
	$(call ts1_eco_views,typical,$(typical_libs))
$(TS1_ECO_VIEWS)/rtmr_lane_fast.lib: $(TS1_ECO_VIEWS)/views.key
	$(call ts1_eco_views,fast,$(fast_libs))

# GDS
# The top's layout is release 1.3's, copied beside its new GDS, so that the ECO top is one folder
# like a routed level. The lane's scan chains are release 1.3's, since the spare flops have no
# scan pins.
$(TS1_ECO_LANE)/scan_chains.txt: $(BUILD_FLOW)/rtmr_lane/scan_chains.txt
	cp $< $@
TS1_ECO_TOP_COPIES = $(addprefix $(TS1_ECO_TOP)/,final.def final.odb final.v final.spef scan_chains.txt)
$(TS1_ECO_TOP_COPIES): $(TS1_ECO_TOP)/%: $(BUILD_FLOW)/rtmr_top/%
	@mkdir -p $(@D)
	cp $< $@

# ts1_eco_stream: DEF, LEFs, cell and block layouts, blocks without a layout, log
define ts1_eco_stream
	@mkdir -p $(dir $(5))
	@echo "gds: $@"
	@klayout -zz -r flow/gds.py -rd def_file=$(1) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(2)" \
		-rd layouts="$(3)" -rd abstracts="$(4)" -rd out=$@ > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef
$(TS1_ECO_LANE)/final.gds: $(TS1_ECO_LANE)/final.def flow/gds.py
	$(call ts1_eco_stream,$<,$(rtmr_lane_LEFS),$(CELL_GDS),,$(TS1_ECO_LANE)/logs/gds.log)
$(TS1_ECO_TOP)/final.gds: $(TS1_ECO_TOP)/final.def $(TS1_ECO_LANE)/final.gds $(TS1_ECO_VIEWS)/rtmr_lane.lef flow/gds.py
	$(call ts1_eco_stream,$<,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TS1_ECO_VIEWS)/rtmr_lane.lef,\
		$(CELL_GDS) $(TS1_ECO_LANE)/final.gds,fakeram7_128x64,$(TS1_ECO_TOP)/logs/gds.log)

# Own checks on the ECO top with the ECO lane and its views
ts1_eco_top_files = 'rtmr_top_LEFS=$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TS1_ECO_VIEWS)/rtmr_lane.lef' \
	'rtmr_top_LIBS=$(slow_libs) $(SRAM_LIB) $(TS1_ECO_VIEWS)/rtmr_lane_slow.lib'
# The lane's used spares are those of the ECO's list; the top's own layout is release 1.3's, which
# the top ECO's files must equal byte for byte (sign-off's frozen check refuses a start that is
# the final layout itself).
ts1_eco_checks = $(CHECKS_MAKE) LANE_FINAL=$(TS1_ECO_LANE)/final TOP_FINAL=$(TS1_ECO_TOP)/final \
	CHECKS_OUT=$(TS1_ECO_CHECKS_OUT) LANE_USED_SPARES=eco/ts1_filter/spares_used.tsv $(ts1_eco_top_files)
TS1_ECO_CHECKS = check-flat-timing check-clock-tree check-channels check-gray-buses check-slvt check-scan-shift check-spares
ts1-checks: ts1-views $(TS1_ECO_LANE)/scan_chains.txt $(TS1_ECO_TOP_COPIES)
	@failed=; for target in $(TS1_ECO_CHECKS); do \
	    echo "== $$target"; $(ts1_eco_checks) $$target || failed="$$failed $$target"; \
	done; \
	echo "== top unchanged"; \
	for file in final.def final.v scan_chains.txt; do \
	    if cmp -s $(TS1_ECO_TOP)/$$file $(BUILD_FLOW)/rtmr_top/$$file; then echo "PASS $$file equals release 1.3's"; \
	    else echo "FAIL $$file differs from release 1.3's"; failed="$$failed top-unchanged"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ts1-checks: failed:$$failed"; exit 1; fi; echo "ts1-checks: all passed"

# Timing model check
# The hand-off's model check of both levels, with the ECO lane and its views, against the lane
# and top ECO runs and the patched RTL, in a hand-off folder of its own.
ts1_eco_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(1) 2>/dev/null)
ts1_eco_handoff = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(TS1_ECO_HANDOFF) \
	HANDOFF_LANE_VIEWS=$(TS1_ECO_VIEWS) routed_rtmr_lane=$(TS1_ECO_LANE) HANDOFF_TOP=$(TS1_ECO_TOP) \
	handoff_signoff_rtmr_lane=$(TS1_ECO_LANE_REPORT) handoff_signoff_rtmr_top=$(TS1_ECO_TOP_REPORT) \
	'handoff_rtl_rtmr_lane=$(call ts1_eco_design_files,$(TS1_ECO_LANE_DESIGN))' \
	'handoff_rtl_rtmr_top=$(call ts1_eco_design_files,$(TS1_ECO_TOP_DESIGN))'
ts1-handoff: ts1-layout $(TS1_ECO_TOP_COPIES)
	@$(ts1_eco_handoff) $(TS1_ECO_HANDOFF)/work/model_check.passed
	@grep -E '^(Every comparison|[0-9]+ comparisons)' $(TS1_ECO_HANDOFF)/model_check.txt
