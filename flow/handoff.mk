# Hand-off views of both levels, from the routed databases and the committed files

HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LEVELS = rtmr_lane rtmr_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
kit_corner_slow = SS
kit_corner_typical = TT
kit_corner_fast = FF

# Routed layout of each level
# HANDOFF_TOP names another routed top, whose sign-off report then goes in handoff_signoff_rtmr_top.
HANDOFF_TOP = build/flow/rtmr_top
routed_rtmr_lane = $(BUILD_FLOW)/rtmr_lane
routed_rtmr_top = $(HANDOFF_TOP)

# Sign-off run of each level on the same layout, as make signoff leaves it: its report.json gives
# the level's slacks in the model check's report. A report that is missing, not a whole passing run,
# of another layout or of RTL other than rtl/ here stops the hand-off (flow/model_report.tcl).
HANDOFF_SIGNOFF = build/signoff
handoff_signoff_rtmr_lane = $(HANDOFF_SIGNOFF)/rtmr_lane/report.json
handoff_signoff_rtmr_top = $(HANDOFF_SIGNOFF)/rtmr_top/report.json
# The RTL of each level's netlist, which those runs judged. Another RTL is named here, not in the
# flow's own RTL lists, whose change would start synthesis again.
handoff_rtl_rtmr_lane = $(rtmr_lane_RTL)
handoff_rtl_rtmr_top = $(rtmr_top_RTL)

# Largest difference between a timing model and the netlist that it stands for
MODEL_TOLERANCE_PS = 5

# Bench runs whose figures the measurement record keeps
HANDOFF_BENCH_RUNS = workload rate32

.PHONY: handoff handoff-case-model

# The lane's views that the top is timed with: the flow's, or those of another routed lane by
# HANDOFF_LANE_VIEWS, with the abstracts of each level
HANDOFF_LANE_VIEWS = $(LANE_VIEWS)
handoff_lefs_rtmr_lane = $(rtmr_lane_LEFS)
handoff_lefs_rtmr_top = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(HANDOFF_LANE_VIEWS)/rtmr_lane.lef
handoff_inputs = $(filter $(BUILD_FLOW)/% $(HANDOFF_LANE_VIEWS)/%,$(1))

# Libraries of a level at one corner: the kit's cells, and at the top the SRAM and the lane's view
# (handoff_libs LEVEL,CORNER)
handoff_libs = $(call corner_libs,$(kit_corner_$(2))) $(if $(filter rtmr_top,$(1)),$(SRAM_LIB) $(HANDOFF_LANE_VIEWS)/rtmr_lane_$(2).lib)

# handoff_layout: script, variables, log name
define handoff_layout
	@mkdir -p $(HANDOFF)/logs $(@D)
	@echo "handoff: $(3)"
	@$(2) $(LAYOUT) $(1) > $(HANDOFF)/logs/$(3).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(3).log; exit 1; }
endef

# Constraints of the top's timing views
# Both modes at once, as the lane's views take them in flow/flow.mk. The reset inputs keep their
# hold arcs, which shift mode checks, although the functional constraints take them away.
$(HANDOFF_WORK)/rtmr_top.views.sdc: constraints/rtmr_top.func.sdc constraints/rtmr_top.shift.sdc constraints/rtmr_top.views.sdc
	@mkdir -p $(@D)
	@{ sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' -e '/scan_in\*\|scan_out\*\|scan_inputs/d' \
	       -e '/^set_false_path -hold -from $$reset_inputs/d' constraints/rtmr_top.func.sdc; \
	   sed -n '/^# Clocks/,/^$$/p' constraints/rtmr_top.shift.sdc; cat constraints/rtmr_top.views.sdc; } > $@

# Views of each level
# The lane's abstract and timing views are the ones that the top was built with. The top's are
# written like the lane's, one corner a session, with the lane's view of the same corner.
$(HANDOFF)/rtmr_lane/rtmr_lane.lef: $(HANDOFF_LANE_VIEWS)/rtmr_lane.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/rtmr_lane/rtmr_lane_%.lib: $(HANDOFF_LANE_VIEWS)/rtmr_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

TOP_VIEWS = $(HANDOFF_WORK)/rtmr_top/views
top_views = LEVEL=rtmr_top OUT=$(HANDOFF_WORK)/rtmr_top IN_DB=$(routed_rtmr_top)/final.odb \
	SDC=$(HANDOFF_WORK)/rtmr_top.views.sdc VIEWS=$(TOP_VIEWS) LEFS="$(handoff_lefs_rtmr_top)"
top_views_inputs = $(routed_rtmr_top)/final.odb $(HANDOFF_WORK)/rtmr_top.views.sdc $(HANDOFF_LANE_VIEWS)/rtmr_lane.lef \
	$(STAGE_SCRIPTS) flow/rtmr_top.tcl flow/views.tcl
$(TOP_VIEWS)/rtmr_top_slow.lib $(TOP_VIEWS)/rtmr_top.lef &: $(top_views_inputs) $(HANDOFF_LANE_VIEWS)/rtmr_lane_slow.lib
	$(call handoff_layout,flow/views.tcl,$(top_views) CORNER=slow LIBS="$(call handoff_libs,rtmr_top,slow)",views_rtmr_top_slow)
$(TOP_VIEWS)/rtmr_top_typical.lib: $(top_views_inputs) $(HANDOFF_LANE_VIEWS)/rtmr_lane_typical.lib
	$(call handoff_layout,flow/views.tcl,$(top_views) CORNER=typical LIBS="$(call handoff_libs,rtmr_top,typical)",views_rtmr_top_typical)
$(TOP_VIEWS)/rtmr_top_fast.lib: $(top_views_inputs) $(HANDOFF_LANE_VIEWS)/rtmr_lane_fast.lib
	$(call handoff_layout,flow/views.tcl,$(top_views) CORNER=fast LIBS="$(call handoff_libs,rtmr_top,fast)",views_rtmr_top_fast)
$(HANDOFF)/rtmr_top/rtmr_top_%.lib: $(TOP_VIEWS)/rtmr_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The abstract writer blocks each layer over the whole bounding box, so the top's obstructions are
# cut to its outline, which leaves the notch and the pins on its walls open to the PLL.
$(HANDOFF)/rtmr_top/rtmr_top.lef: $(TOP_VIEWS)/rtmr_top.lef $(routed_rtmr_top)/final.odb flow/abstract_outline.tcl
	@mkdir -p $(@D)
	tclsh flow/abstract_outline.tcl $< $(routed_rtmr_top)/final.def $@

# Layout, netlist, parasitics and constraints of each level
# The GDS is the flow's own, with the kit's cell layouts and, at the top, the lanes merged in. The
# kit has one set of extraction rules, so every corner's parasitics are the one extraction. Each
# mode's constraints go over twice: as written, with the reason for each exception, and as the
# timer reads them on the routed level, where the port budgets' reference pins are resolved.
define level_handoff
$(HANDOFF)/$(1)/$(1).gds: $(routed_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(routed_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(routed_$(1))/final.v $$@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(routed_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(routed_$(1))/final.spef $$@
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc): $(HANDOFF)/$(1)/%: constraints/%
	@mkdir -p $$(@D)
	cp $$< $$@
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/resolved/$(1).$(mode).sdc): $(HANDOFF)/$(1)/resolved/%: \
	constraints/% $(routed_$(1))/final.odb $(call handoff_inputs,$(call handoff_libs,$(1),slow) $(handoff_lefs_$(1))) \
	$(STAGE_SCRIPTS) flow/write_sdc.tcl
	$$(call handoff_layout,flow/write_sdc.tcl,LEVEL=$(1) OUT=$(HANDOFF_WORK)/$(1) IN_DB=$(routed_$(1))/final.odb \
		SDC=constraints/$$* LEFS="$(handoff_lefs_$(1))" LIBS="$(call handoff_libs,$(1),slow)" WRITTEN_SDC=$$@,sdc_$$*)

$(1)_HANDOFF = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
	$(HANDOFF)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc $(HANDOFF)/$(1)/resolved/$(1).$(mode).sdc)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_handoff,$(level))))

# Gray-bus report
# The project's own check on both routed levels, the same layouts as the views. Its tables go
# over as they are, after every verdict line, and a failing bus fails the hand-off too.
GRAY_OUT = $(HANDOFF_WORK)/checks
$(HANDOFF)/gray_buses.txt: $(routed_rtmr_lane)/final.odb $(routed_rtmr_top)/final.odb checks/gray_buses.tcl checks/common.tcl
	@mkdir -p $(@D)
	@rm -f $(GRAY_OUT)/rtmr_lane/gray_buses.txt $(GRAY_OUT)/rtmr_top/gray_buses.txt
	@$(CHECKS_MAKE) check-gray-buses CHECKS_OUT=$(GRAY_OUT) LANE_FINAL=$(routed_rtmr_lane)/final \
	    TOP_FINAL=$(routed_rtmr_top)/final; status=$$?; \
	for level in rtmr_lane rtmr_top; do \
	    [ -s $(GRAY_OUT)/$$level/gray_buses.txt ] || { echo "gray buses: $$level has no report"; exit 1; }; \
	done; \
	{ echo "Gray-coded crossings of both levels, from make check-gray-buses on the routed databases"; \
	  echo "of the lane, $(routed_rtmr_lane)/final.odb, and of the top, $(routed_rtmr_top)/final.odb"; \
	  for level in rtmr_lane rtmr_top; do \
	      echo; echo "$$level"; grep -E '^(PASS|FAIL) ' $(GRAY_OUT)/$$level/gray_buses.log | sed 's/^/  /'; \
	  done; echo; \
	  cat $(GRAY_OUT)/rtmr_lane/gray_buses.txt $(GRAY_OUT)/rtmr_top/gray_buses.txt; } > $@; \
	exit $$status

# Sign-off slacks of each level, checked against the layouts and the RTL that go over, before anything
# is timed
$(HANDOFF_SIGNOFF)/%/report.json:
	@echo "handoff: no sign-off report $@ (make signoff writes it)"; exit 1
$(HANDOFF_WORK)/signoff.txt: $(foreach level,$(HANDOFF_LEVELS),$(handoff_signoff_$(level)) $(routed_$(level))/final.odb \
	$(routed_$(level))/final.gds $(handoff_rtl_$(level))) flow/model_report.tcl
	@mkdir -p $(@D)
	@tclsh flow/model_report.tcl signoff $@ "$(HANDOFF_MODES)" "$(foreach corner,$(HANDOFF_CORNERS),$(corner):$(kit_corner_$(corner)))" \
	    $(foreach level,$(HANDOFF_LEVELS),$(level) $(handoff_signoff_$(level)) $(routed_$(level)) "$(handoff_rtl_$(level))")

# Latency and lane-to-lane skew from the bench, with the conditions of each run
# The runs are those of make bench (tb/bench.mk), in build/bench, from rtl/ here: the RTL that the
# sign-off of each level judged, so that of the netlists that go over. (The sign-off's own bench
# runs, in build/signoff/LEVEL/bench, are emptied with that folder whenever the sign-off runs.)
$(BENCH_DIR)/%.log: $(BENCH_BIN)
	@echo "bench: $*"
	@$(BENCH_BIN) +test=$* > $@ 2>&1 || { tail -20 $@; exit 1; }
$(HANDOFF)/measurements.txt: $(HANDOFF_WORK)/signoff.txt $(foreach run,$(HANDOFF_BENCH_RUNS),$(BENCH_DIR)/$(run).log) \
	flow/handoff_measurements.tcl tb/rtmr_tb.sv rtl/rtmr_pacing.sv rtl/rtmr_top.sv signoff/rtmr_top.limits.toml
	@mkdir -p $(@D)
	tclsh flow/handoff_measurements.tcl $(BENCH_DIR) "$(HANDOFF_BENCH_RUNS)" $(HANDOFF_WORK)/signoff.txt > $@

# Timing model check
# Each view is timed in a session of its own, one mode and one corner at a time: the whole
# hierarchy flat, the top with the lanes' timing models, and each level's netlist and timing model
# at its ports. At the ports, the mode's constraints go without driving cells, as the views were
# written, and the netlist also gets the views' additions.
MODEL_LOGS = $(HANDOFF_WORK)/model
MODEL_MODES = func shift
$(HANDOFF_WORK)/%.ports.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' $< > $@

# model_session: variables
define model_session
	@mkdir -p $(@D)
	@echo "model check: $(basename $(@F))"
	@$(1) OUT=$(MODEL_LOGS) PATHS=$(basename $@).paths.txt $(LAYOUT) flow/model_check.tcl > $@.run 2>&1 \
		|| { tail -20 $@.run; exit 1; }
	@mv $@.run $@
endef
# (flat_view MODE), (lanes_view MODE), (netlist_view LEVEL,MODE,CORNER), (model_view LEVEL,MODE,CORNER)
flat_sdc_func = constraints/rtmr_top.func.sdc checks/flat.sdc
flat_sdc_shift = constraints/rtmr_top.shift.sdc
flat_view = TOP=rtmr_top LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" LANE_NETLIST=$(routed_rtmr_lane)/final.v \
	TOP_NETLIST=$(routed_rtmr_top)/final.v LANE_SPEF=$(routed_rtmr_lane)/final.spef \
	TOP_SPEF=$(routed_rtmr_top)/final.spef SDC="$(flat_sdc_$(1))"
lanes_view = TOP=rtmr_top LEFS="$(handoff_lefs_rtmr_top)" NETLIST=$(routed_rtmr_top)/final.v \
	SPEF=$(routed_rtmr_top)/final.spef SDC="$(flat_sdc_$(1))" CLOCK_TREE_BUILT=1
netlist_view = TOP=$(1) LEFS="$(handoff_lefs_$(1))" LIBS="$(call handoff_libs,$(1),$(3))" NETLIST=$(routed_$(1))/final.v \
	SPEF=$(routed_$(1))/final.spef SDC="$(HANDOFF_WORK)/$(1).$(2).ports.sdc constraints/$(1).views.sdc" CLOCK_TREE_BUILT=0
model_view = TOP=$(1) LEFS="$(TECH_LEF) $(HANDOFF)/$(1)/$(1).lef" \
	LIBS="$(call corner_libs,$(kit_corner_$(3))) $(SRAM_LIB) $(HANDOFF)/$(1)/$(1)_$(3).lib" \
	NETLIST=$(routed_$(1))/final.v SDC=$(HANDOFF_WORK)/$(1).$(2).ports.sdc CLOCK_TREE_BUILT=0

# model_sessions: mode, corner
define model_sessions
$(MODEL_LOGS)/flat-$(1)-$(2).log: $(routed_rtmr_lane)/final.odb $(routed_rtmr_top)/final.odb $(flat_sdc_$(1)) \
	flow/model_check.tcl checks/flat.tcl
	$$(call model_session,VIEW=flat MODE=$(1) CORNER=$(2) $(call flat_view,$(1)) LIBS="$(call corner_libs,$(kit_corner_$(2))) $(SRAM_LIB)")
$(MODEL_LOGS)/lanes-$(1)-$(2).log: $(routed_rtmr_top)/final.odb $(HANDOFF_LANE_VIEWS)/rtmr_lane.lef \
	$(HANDOFF_LANE_VIEWS)/rtmr_lane_$(2).lib \
	$(flat_sdc_$(1)) flow/model_check.tcl
	$$(call model_session,VIEW=lanes MODE=$(1) CORNER=$(2) $(call lanes_view,$(1)) LIBS="$(call handoff_libs,rtmr_top,$(2))")
$(foreach level,$(HANDOFF_LEVELS),
$(MODEL_LOGS)/netlist-$(level)-$(1)-$(2).log: $(routed_$(level))/final.odb $(HANDOFF_WORK)/$(level).$(1).ports.sdc \
	constraints/$(level).views.sdc $(call handoff_inputs,$(call handoff_libs,$(level),$(2)) $(handoff_lefs_$(level))) \
	flow/model_check.tcl
	$$(call model_session,VIEW=netlist MODE=$(1) CORNER=$(2) $(call netlist_view,$(level),$(1),$(2)))
$(MODEL_LOGS)/model-$(level)-$(1)-$(2).log: $(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level)_$(2).lib \
	$(HANDOFF_WORK)/$(level).$(1).ports.sdc $(routed_$(level))/final.odb flow/model_check.tcl
	$$(call model_session,VIEW=model MODE=$(1) CORNER=$(2) $(call model_view,$(level),$(1),$(2)))
)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_sessions,$(mode),$(corner)))))

MODEL_SESSIONS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),flat-$(mode)-$(corner) lanes-$(mode)-$(corner) \
	$(foreach level,$(HANDOFF_LEVELS),netlist-$(level)-$(mode)-$(corner) model-$(level)-$(mode)-$(corner))))
# The report stays when the check fails; the stamp is made only when it passes.
$(HANDOFF_WORK)/model_check.passed: $(HANDOFF_WORK)/signoff.txt $(foreach session,$(MODEL_SESSIONS),$(MODEL_LOGS)/$(session).log) \
	flow/model_report.tcl
	tclsh flow/model_report.tcl $(MODEL_TOLERANCE_PS) $(MODEL_LOGS) "$(MODEL_MODES)" "$(HANDOFF_CORNERS)" "$(HANDOFF_LEVELS)" \
		$(HANDOFF)/model_check.txt $(HANDOFF_WORK)/signoff.txt
	@touch $@

# The model check's bad input: the top at the slow corner with the lane's fast view, which must
# fail against flat timing
MODEL_CASE = $(HANDOFF_WORK)/cases/model
handoff-case-model: $(MODEL_LOGS)/flat-func-slow.log
	@mkdir -p $(MODEL_CASE)
	@cp $< $(MODEL_CASE)/flat-func-slow.log
	@VIEW=lanes MODE=func CORNER=slow $(call lanes_view,func) LIBS="$(call corner_libs,SS) $(SRAM_LIB) $(HANDOFF_LANE_VIEWS)/rtmr_lane_fast.lib" \
	    OUT=$(MODEL_CASE) PATHS=$(MODEL_CASE)/lanes-func-slow.paths.txt $(LAYOUT) flow/model_check.tcl \
	    > $(MODEL_CASE)/lanes-func-slow.log 2>&1 \
	    || { tail -20 $(MODEL_CASE)/lanes-func-slow.log; exit 1; }
	@if tclsh flow/model_report.tcl $(MODEL_TOLERANCE_PS) $(MODEL_CASE) func slow "" $(MODEL_CASE)/model_check.txt \
	    > $(MODEL_CASE)/report.log 2>&1; then echo "handoff-case-model: the fast lane view passed at the slow corner"; exit 1; \
	elif ! grep -Eq '^FAIL +func slow into the lanes' $(MODEL_CASE)/report.log; then \
	    echo "handoff-case-model: failed, but not on the paths into the lanes"; tail -5 $(MODEL_CASE)/report.log; exit 1; \
	else echo "handoff-case-model: failed: $$(grep -Em1 '^FAIL +func slow into the lanes' $(MODEL_CASE)/report.log)"; fi

# Everything that goes over, with a checksum of each file
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF)) $(HANDOFF)/gray_buses.txt \
	$(HANDOFF)/measurements.txt
$(HANDOFF)/manifest.sha256: $(HANDOFF_WORK)/signoff.txt $(HANDOFF_FILES) $(HANDOFF_WORK)/model_check.passed
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) model_check.txt > manifest.sha256

handoff: $(HANDOFF)/manifest.sha256
	@echo "handoff: $(words $(HANDOFF_FILES)) files and the model check in $(HANDOFF), the top from $(routed_rtmr_top)"
