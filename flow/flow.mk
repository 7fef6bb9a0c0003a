# Layout flow of both levels, stage by stage, with a checkpoint under build/flow/LEVEL

BUILD_FLOW = build/flow
export FLOW = flow

# A stage that fails leaves no checkpoint behind, even where its own checks come after writing it.
.DELETE_ON_ERROR:

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF = $(PLATFORM_DIR)/lef
FLAVORS = RVT LVT SLVT
corner_libs = $(foreach flavor,$(FLAVORS),\
	$(KIT_LIB)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz)
slow_libs = $(call corner_libs,SS)
typical_libs = $(call corner_libs,TT)
fast_libs = $(call corner_libs,FF)
SRAM_LIB = $(KIT_LIB)/fakeram7_128x64.lib
SRAM_LEF = $(KIT_LEF)/fakeram7_128x64.lef
TECH_LEF = $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS = $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# RTL
COMMON_RTL = rtl/rtmr_clock_gate.sv rtl/rtmr_clock_mux.sv rtl/rtmr_sync_bit.sv rtl/rtmr_reset_sync.sv
LANE_RTL = rtl/rtmr_lane.sv rtl/rtmr_rx_port.sv rtl/rtmr_elastic_buffer.sv rtl/rtmr_os_parser.sv \
	rtl/rtmr_os_modifier.sv rtl/rtmr_tx_fifo.sv rtl/rtmr_eq_tracker.sv $(COMMON_RTL)
TOP_RTL = rtl/rtmr_top.sv rtl/rtmr_pacing.sv rtl/rtmr_negotiation.sv rtl/rtmr_trace.sv \
	rtl/rtmr_core_status.sv rtl/rtmr_ahb_slave.sv rtl/rtmr_sram_128x64.sv rtl/rtmr_lane.sv $(COMMON_RTL)

# Per level
rtmr_lane_RTL = $(LANE_RTL)
rtmr_lane_LIBS = $(slow_libs)
rtmr_lane_LEFS = $(TECH_LEF) $(CELL_LEFS)
rtmr_lane_SYNTH_LIBS = $(rtmr_lane_LIBS)
rtmr_lane_SYNTH_LEFS = $(rtmr_lane_LEFS)
rtmr_lane_BLACKBOX =

# The top is synthesized with the lane as a black box of its RTL ports, so that its netlist does
# not wait for the lane's layout. Layout then reads the lane's views.
LANE_VIEWS ?= $(BUILD_FLOW)/rtmr_lane/views
rtmr_top_RTL = $(TOP_RTL)
rtmr_top_LIBS = $(slow_libs) $(SRAM_LIB) $(LANE_VIEWS)/rtmr_lane_slow.lib
rtmr_top_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(LANE_VIEWS)/rtmr_lane.lef
rtmr_top_SYNTH_LIBS = $(slow_libs) $(SRAM_LIB)
rtmr_top_SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
rtmr_top_BLACKBOX = rtmr_lane

# Scripts that every layout stage reads
STAGE_SCRIPTS = flow/open.tcl flow/checks.tcl flow/die.tcl $(LAYOUT_HOOK)

# Content keys
# A stage runs again when the hash of one of its inputs changes, whatever the files' dates say.
# Its key file is rewritten only then, so make sees a new date only after a real change.
define update_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef
FORCE:

# run_layout: script, level, input database or netlist, log name
define run_layout
	@mkdir -p $(BUILD_FLOW)/$(2)/logs
	@echo "layout: $(2) $(4)"
	@LEVEL=$(2) OUT=$(BUILD_FLOW)/$(2) SDC=constraints/$(2).func.sdc OTHER_SDC=constraints/$(2).shift.sdc \
	LEFS="$($(2)_LEFS)" LIBS="$($(2)_LIBS)" $(3) \
	$(LAYOUT) $(1) > $(BUILD_FLOW)/$(2)/logs/$(4).log 2>&1 || { tail -20 $(BUILD_FLOW)/$(2)/logs/$(4).log; exit 1; }
endef

define level_rules
# $(1): synthesis
$(BUILD_FLOW)/$(1)/synth.key: $$($(1)_RTL) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk FORCE
	$$(call update_key,$$(filter-out FORCE,$$^),$$($(1)_SYNTH_LIBS) $$($(1)_SYNTH_LEFS) $$($(1)_BLACKBOX))

$(BUILD_FLOW)/$(1)/1_synth.v: $(BUILD_FLOW)/$(1)/synth.key
	@mkdir -p $(BUILD_FLOW)/$(1)/logs
	@echo "synthesis: $(1)"
	@$$(call synthesize,$(1),$(BUILD_FLOW)/$(1)/synth,constraints/$(1).func.sdc,$$($(1)_SYNTH_LIBS),$$($(1)_SYNTH_LEFS),$$($(1)_BLACKBOX),$$($(1)_RTL)) \
		> $(BUILD_FLOW)/$(1)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD_FLOW)/$(1)/logs/1_synth.log; exit 1; }
	@cp $(BUILD_FLOW)/$(1)/synth/synth.v $$@

# $(1): floorplan
$(BUILD_FLOW)/$(1)/floorplan.key: $(BUILD_FLOW)/$(1)/1_synth.v $(STAGE_SCRIPTS) flow/$(1).tcl flow/$(1).floorplan.tcl flow/$(1).pdn.tcl \
	constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(filter $(BUILD_FLOW)/%,$$($(1)_LIBS) $$($(1)_LEFS)) FORCE
	$$(call update_key,$$(filter-out FORCE,$$^),$$($(1)_LIBS) $$($(1)_LEFS))

$(BUILD_FLOW)/$(1)/2_floorplan.odb: $(BUILD_FLOW)/$(1)/floorplan.key
	$$(call run_layout,flow/$(1).floorplan.tcl,$(1),NETLIST=$(BUILD_FLOW)/$(1)/1_synth.v,2_floorplan)

# $(1): later stages, each from the checkpoint before it
$(call stage_rules,$(1),scan,scan_swap,2_floorplan,3_scan)
$(call stage_rules,$(1),global,global_place,3_scan,4_global)
$(call stage_rules,$(1),stitch,scan_stitch,4_global,5_stitch)
$(call stage_rules,$(1),place,detail_place,5_stitch,6_place)
$(BUILD_FLOW)/$(1)/place.key: flow/spares.tcl
$(call stage_rules,$(1),repair,repair_timing,6_place,7_repair)
endef

# stage_rules: level, key name, script, input checkpoint, output checkpoint, more variables, more
# outputs that the stage writes beside its checkpoint and that later rules read
define stage_rules
$(BUILD_FLOW)/$(1)/$(2).key: $(BUILD_FLOW)/$(1)/$(4).odb $(STAGE_SCRIPTS) flow/$(1).tcl flow/$(3).tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(filter $(BUILD_FLOW)/%,$$($(1)_LIBS) $$($(1)_LEFS)) FORCE
	$$(call update_key,$$(filter-out FORCE,$$^),$$($(1)_LIBS) $$($(1)_LEFS) $(6))

$(BUILD_FLOW)/$(1)/$(5).odb $(7) &: $(BUILD_FLOW)/$(1)/$(2).key
	$$(call run_layout,flow/$(3).tcl,$(1),IN_DB=$(BUILD_FLOW)/$(1)/$(4).odb $(6),$(5))
endef

# Stages that repair hold after the trees read the fast corner too. The tree stages balance
# arrivals, which stay those of the slow corner alone.
rtmr_lane_FAST_LIBS = $(fast_libs)
rtmr_top_FAST_LIBS = $(fast_libs) $(SRAM_LIB) $(LANE_VIEWS)/rtmr_lane_fast.lib
with_fast = FAST_LIBS="$($(1)_FAST_LIBS)"
rtmr_lane_TYPICAL_LIBS = $(typical_libs)
rtmr_top_TYPICAL_LIBS = $(typical_libs) $(SRAM_LIB) $(LANE_VIEWS)/rtmr_lane_typical.lib
with_all_corners = $(call with_fast,$(1)) TYPICAL_LIBS="$($(1)_TYPICAL_LIBS)"

# The shift stages open with the shift constraints, since a session times one mode at a time.
# The test clock is balanced at the slow corner alone, where early and late arrivals are those of
# one corner, and hold in shift is repaired at both.
shift_mode = SDC=constraints/$(1).shift.sdc OTHER_SDC=constraints/$(1).func.sdc
in_shift = $(call with_fast,$(1)) $(call shift_mode,$(1))

# Lane views for the top: the abstract and one timing view a corner, each from a session of its
# own. The view's constraints hold both modes at once: the functional ones without their driving
# cells, which the timing model would count into every arc, and without case analysis and the
# scan exceptions, then the test clock and the view's own additions.
$(LANE_VIEWS)/views.sdc: constraints/rtmr_lane.func.sdc constraints/rtmr_lane.shift.sdc constraints/rtmr_lane.views.sdc
	@mkdir -p $(@D)
	@{ sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' -e '/scan_in\*\|scan_out\*\|scan_inputs/d' constraints/rtmr_lane.func.sdc; \
	   sed -n '/^# Clocks/,/^$$/p' constraints/rtmr_lane.shift.sdc; cat constraints/rtmr_lane.views.sdc; } > $@

# The views come from the routed lane and its extracted parasitics, or from an earlier
# checkpoint by LANE_VIEWS_FROM, which is then timed on estimated wires with ideal clocks. Only
# the final stage writes parasitics, and the key names them as a declared output of that stage,
# not as whatever file is there when make starts, so that it is the same before and after the
# lane is routed and the views are written once.
LANE_VIEWS_FROM ?= final
views_db = IN_DB=$(BUILD_FLOW)/rtmr_lane/$(LANE_VIEWS_FROM).odb SDC=$(LANE_VIEWS)/views.sdc
views_spef = $(if $(filter final,$(LANE_VIEWS_FROM)),$(BUILD_FLOW)/rtmr_lane/final.spef)
$(LANE_VIEWS)/views.key: $(BUILD_FLOW)/rtmr_lane/$(LANE_VIEWS_FROM).odb $(views_spef) \
	$(LANE_VIEWS)/views.sdc $(STAGE_SCRIPTS) flow/rtmr_lane.tcl flow/views.tcl FORCE
	$(call update_key,$(filter-out FORCE,$^),$(rtmr_lane_LEFS) $(slow_libs) $(typical_libs) $(fast_libs))

$(LANE_VIEWS)/rtmr_lane_slow.lib $(LANE_VIEWS)/rtmr_lane.lef &: $(LANE_VIEWS)/views.key
	$(call run_layout,flow/views.tcl,rtmr_lane,$(views_db) VIEWS=$(LANE_VIEWS) CORNER=slow,views_slow)
$(LANE_VIEWS)/rtmr_lane_typical.lib: $(LANE_VIEWS)/views.key
	$(call run_layout,flow/views.tcl,rtmr_lane,$(views_db) VIEWS=$(LANE_VIEWS) CORNER=typical LIBS="$(typical_libs)",views_typical)
$(LANE_VIEWS)/rtmr_lane_fast.lib: $(LANE_VIEWS)/views.key
	$(call run_layout,flow/views.tcl,rtmr_lane,$(views_db) VIEWS=$(LANE_VIEWS) CORNER=fast LIBS="$(fast_libs)",views_fast)

$(eval $(call level_rules,rtmr_lane))

# Clock trees of the lane, after its placed timing, then routing, antenna check and fill
$(eval $(call stage_rules,rtmr_lane,cts,clock_tree,7_repair,8_cts))
$(eval $(call stage_rules,rtmr_lane,shift,shift,8_cts,9_shift,$(call shift_mode,rtmr_lane)))
$(BUILD_FLOW)/rtmr_lane/shift.key: flow/clock_trunks.tcl
$(eval $(call stage_rules,rtmr_lane,groute,global_route,9_shift,10_groute,$(call with_fast,rtmr_lane)))
$(eval $(call stage_rules,rtmr_lane,shift_hold,shift_hold,10_groute,11_shift_hold,$(call in_shift,rtmr_lane)))
$(eval $(call stage_rules,rtmr_lane,route,detail_route,11_shift_hold,12_route))
# The final stage writes the extracted parasitics after the database, and the views read them.
$(eval $(call stage_rules,rtmr_lane,route_hold,route_hold,12_route,13_hold,$(call with_all_corners,rtmr_lane)))
$(eval $(call stage_rules,rtmr_lane,final,finish,13_hold,final,,$(BUILD_FLOW)/rtmr_lane/final.spef))

# GDS of a routed level, from its DEF with the kit's cell layouts and any hardened blocks merged
# (stream_gds LEVEL,LEFS,LAYOUTS,ABSTRACTS)
CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
define stream_gds
	@echo "gds: $(1)"
	@klayout -zz -r flow/gds.py -rd def_file=$(BUILD_FLOW)/$(1)/final.def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(2)" -rd layouts="$(3)" -rd abstracts="$(4)" -rd out=$@ > $(BUILD_FLOW)/$(1)/logs/gds.log 2>&1 \
		|| { tail -20 $(BUILD_FLOW)/$(1)/logs/gds.log; exit 1; }
endef
$(BUILD_FLOW)/rtmr_lane/final.gds: $(BUILD_FLOW)/rtmr_lane/final.odb flow/gds.py
	$(call stream_gds,rtmr_lane,$(rtmr_lane_LEFS),$(CELL_GDS),)
$(eval $(call level_rules,rtmr_top))

# Clock trunks and trees of the top, balanced against the routed lane's own insertion, then
# routing and fill
export LANE_CLOCKS = $(BUILD_FLOW)/rtmr_lane/reports/final_clocks.txt
$(eval $(call stage_rules,rtmr_top,cts,rtmr_top.clock_tree,7_repair,8_cts))
$(BUILD_FLOW)/rtmr_top/cts.key: $(LANE_CLOCKS) flow/clock_trunks.tcl
$(eval $(call stage_rules,rtmr_top,shift,shift,8_cts,9_shift,$(call shift_mode,rtmr_top)))
$(BUILD_FLOW)/rtmr_top/shift.key: $(LANE_CLOCKS) flow/clock_trunks.tcl $(LANE_VIEWS)/rtmr_lane_fast.lib
$(eval $(call stage_rules,rtmr_top,groute,global_route,9_shift,10_groute,$(call with_fast,rtmr_top)))
$(BUILD_FLOW)/rtmr_top/groute.key $(BUILD_FLOW)/rtmr_top/shift_hold.key $(BUILD_FLOW)/rtmr_top/route.key: $(LANE_VIEWS)/rtmr_lane_fast.lib
$(eval $(call stage_rules,rtmr_top,shift_hold,shift_hold,10_groute,11_shift_hold,$(call in_shift,rtmr_top)))
$(eval $(call stage_rules,rtmr_top,route,detail_route,11_shift_hold,12_route,$(call with_fast,rtmr_top)))
$(eval $(call stage_rules,rtmr_top,route_hold,route_hold,12_route,13_hold,$(call with_all_corners,rtmr_top)))
$(BUILD_FLOW)/rtmr_top/route_hold.key: $(LANE_VIEWS)/rtmr_lane_fast.lib $(LANE_VIEWS)/rtmr_lane_typical.lib
$(eval $(call stage_rules,rtmr_top,final,finish,13_hold,final,,$(BUILD_FLOW)/rtmr_top/final.spef))

# The top's GDS takes the routed lane's, and the SRAMs stay abstracts, since the kit has no
# layout of them.
$(BUILD_FLOW)/rtmr_top/final.gds: $(BUILD_FLOW)/rtmr_top/final.odb $(BUILD_FLOW)/rtmr_lane/final.gds flow/gds.py
	$(call stream_gds,rtmr_top,$(rtmr_top_LEFS),$(CELL_GDS) $(BUILD_FLOW)/rtmr_lane/final.gds,fakeram7_128x64)

# Cells that layout added after synthesis, classified on the final layout: hold slack and delay
# at sign-off's four views, each timed in a session of its own, then the summary with a margin
# of the hold target
CLASSIFY_MARGIN = 5
CLASSIFY_VIEWS = func.slow func.fast shift.slow shift.fast
classify_libs = $(if $(filter slow,$(2)),$($(1)_LIBS),$($(1)_FAST_LIBS))
define classify_rules
$(BUILD_FLOW)/$(1)/classify/$(1).$(2).$(3).txt: $(BUILD_FLOW)/$(1)/final.odb $(BUILD_FLOW)/$(1)/final.spef flow/classify_view.tcl
	@mkdir -p $$(@D)
	$$(call run_layout,flow/classify_view.tcl,$(1),IN_DB=$(BUILD_FLOW)/$(1)/final.odb SPEF=$(BUILD_FLOW)/$(1)/final.spef \
		SDC=constraints/$(1).$(2).sdc LIBS="$$(call classify_libs,$(1),$(3))" VIEW=$$@ \
		$(if $(filter func.slow,$(2).$(3)),GRAPH=$(BUILD_FLOW)/$(1)/classify/$(1).graph.txt),classify_$(2)_$(3))
endef
$(foreach level,rtmr_lane rtmr_top,$(foreach view,$(CLASSIFY_VIEWS),\
	$(eval $(call classify_rules,$(level),$(basename $(view)),$(subst .,,$(suffix $(view)))))))
define classify_report
$(BUILD_FLOW)/$(1)/reports/added_cells.txt: $(foreach view,$(CLASSIFY_VIEWS),$(BUILD_FLOW)/$(1)/classify/$(1).$(view).txt) flow/classify_cells.py
	python3 flow/classify_cells.py $(BUILD_FLOW)/$(1)/classify $(1) $(BUILD_FLOW)/$(1)/1_synth.v $(CLASSIFY_MARGIN) $$@
endef
$(foreach level,rtmr_lane rtmr_top,$(eval $(call classify_report,$(level))))

.PHONY: classify-cells
classify-cells: $(BUILD_FLOW)/rtmr_lane/reports/added_cells.txt $(BUILD_FLOW)/rtmr_top/reports/added_cells.txt
