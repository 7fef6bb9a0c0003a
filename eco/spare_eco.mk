# Release 1.4: the metal-only ECO of the lane on release 1.3's spares
#
# The patched lane is synthesized as the released one is, the plan takes the logic that the
# released layout lacks (eco/eco_netlist.py), spare_map.py writes it as one module over the
# layout's nets, synthesis maps it onto the spare classes, and each cell takes a spare of its
# class. The edit stage wires the spares on release 1.3's routed lane, the route stage routes the
# changed nets on M2 to M4 in a copy whose nets with M5 wire are special, the load stage reads the
# spliced design, and the finish stage checks it, extracts it and writes the views.

include eco/ts1_filter/settings.mk

TS1_LANE = $(TS1_BUILD)/lane
TS1_LANE_RTL = $(addprefix $(TS1_BUILD)/,$(LANE_RTL))
RELEASED_LANE = $(BUILD_FLOW)/rtmr_lane
TS1_SPARE_MIX = $(shell sed -n '/^set spare_mix {/,/^}/p' flow/rtmr_lane.tcl | awk 'NF == 3 && $$1 != "set" && $$1 != "dff" { print $$2 }')
TS1_MAP_MASTERS = $(filter-out $(addsuffix %,$(TS1_MAP_BARRED)),$(TS1_SPARE_MIX))
TS1_MAP_LIBS = $(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz,$(slow_libs))
TS1_FLOP = $(shell sed -n '/^set spare_mix {/,/^}/p' flow/rtmr_lane.tcl | awk '$$1 == "dff" { print $$2 }')
TS1_USED = eco/ts1_filter/spares_used.tsv

.PHONY: ts1-eco ts1-used-list ts1-clock-leaves ts1-spares-report ts1-image

# Synthesis of the patched lane
$(TS1_LANE)/synth.key: $(TS1_BUILD)/sources.stamp $(TS1_BUILD)/sources.key constraints/rtmr_lane.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call update_key,$(filter-out FORCE $(TS1_BUILD)/sources.stamp,$^) $(TS1_LANE_RTL),$(rtmr_lane_SYNTH_LIBS) $(rtmr_lane_SYNTH_LEFS))

$(TS1_LANE)/1_synth.v: $(TS1_LANE)/synth.key
	@mkdir -p $(TS1_LANE)/logs
	@echo "synthesis: rtmr_lane, patched"
	@$(call synthesize,rtmr_lane,$(TS1_LANE)/synth,constraints/rtmr_lane.func.sdc,$(rtmr_lane_SYNTH_LIBS),$(rtmr_lane_SYNTH_LEFS),,$(TS1_LANE_RTL)) \
		> $(TS1_LANE)/logs/1_synth.log 2>&1 || { tail -20 $(TS1_LANE)/logs/1_synth.log; exit 1; }
	@cp $(TS1_LANE)/synth/synth.v $@

# Plan: the logic of the patched netlist that the released layout lacks
$(TS1_LANE)/plan.key: $(TS1_LANE)/1_synth.v $(RELEASED_LANE)/1_synth.v $(RELEASED_LANE)/final.v eco/eco_netlist.py FORCE
	$(call update_key,$(filter-out FORCE,$^) $(TS1_LANE)/synth/registers.tsv $(RELEASED_LANE)/synth/registers.tsv,$(slow_libs))

$(TS1_LANE)/plan.tcl: $(TS1_LANE)/plan.key
	@echo "eco: plan of rtmr_lane"
	@python3 eco/eco_netlist.py --released $(RELEASED_LANE)/1_synth.v --released-registers $(RELEASED_LANE)/synth/registers.tsv \
		--patched $(TS1_LANE)/1_synth.v --patched-registers $(TS1_LANE)/synth/registers.tsv \
		--layout $(RELEASED_LANE)/final.v --liberty $(slow_libs) --tcl $@ --report $(TS1_LANE)/plan.txt \
		> $(TS1_LANE)/logs/plan.log 2>&1 || { tail -20 $(TS1_LANE)/logs/plan.log; rm -f $@; exit 1; }

# The plan's logic as one module over the layout's nets, and the inputs that move to it
$(TS1_LANE)/cone.key: $(TS1_LANE)/plan.tcl $(RELEASED_LANE)/final.def eco/spare_map.py eco/ts1_filter/settings.mk FORCE
	$(call update_key,$(filter-out FORCE,$^),$(slow_libs) $(TS1_HELD_LAYERS) $(TS1_DRIVER_INPUTS))

$(TS1_LANE)/cone.v $(TS1_LANE)/moves.txt &: $(TS1_LANE)/cone.key
	@echo "eco: logic to map"
	@python3 eco/spare_map.py cone --plan $(TS1_LANE)/plan.tcl --layout $(RELEASED_LANE)/final.def --liberty $(slow_libs) \
		--held-layers $(TS1_HELD_LAYERS) --driver-inputs $(TS1_DRIVER_INPUTS) --verilog $(TS1_LANE)/cone.v \
		--moves $(TS1_LANE)/moves.txt --report $(TS1_LANE)/cone.txt > $(TS1_LANE)/logs/cone.log 2>&1 \
		|| { tail -20 $(TS1_LANE)/logs/cone.log; rm -f $(TS1_LANE)/cone.v; exit 1; }

# Mapping onto the spare classes
$(TS1_LANE)/map.key: $(TS1_LANE)/cone.v tools/spare_map.tcl tools/spare_map.mk flow/rtmr_lane.tcl eco/ts1_filter/settings.mk FORCE
	$(call update_key,$(filter-out FORCE,$^),$(TS1_MAP_LIBS) $(TS1_MAP_PERIOD) $(TS1_MAP_MASTERS))

$(TS1_LANE)/map/mapped.v: $(TS1_LANE)/map.key
	@echo "synthesis: ECO logic onto spare classes"
	@$(call map_spares,$(TS1_LANE)/cone.v,$(TS1_LANE)/map,$(TS1_MAP_PERIOD),$(TS1_MAP_LIBS),$(TS1_MAP_MASTERS)) \
		> $(TS1_LANE)/logs/map.log 2>&1 || { tail -20 $(TS1_LANE)/logs/map.log; exit 1; }

# Spares for each cell, the edit list and the list of used spares. The committed list must be
# the one that the script writes (make ts1-used-list copies it).
$(TS1_LANE)/assign.key: $(TS1_LANE)/map/mapped.v $(TS1_LANE)/moves.txt $(TS1_LANE)/plan.tcl $(RELEASED_LANE)/final.def \
	eco/spare_map.py eco/ts1_filter/settings.mk FORCE
	$(call update_key,$(filter-out FORCE,$^),$(slow_libs) $(TS1_FLOP) $(TS1_REACH) $(TS1_BUFFERS) $(TS1_BUFFER_REACH) $(TS1_ASSIGN_OPTIONS))

$(TS1_LANE)/spares.tcl $(TS1_LANE)/spares_used.tsv &: $(TS1_LANE)/assign.key
	@echo "eco: spares for the new logic"
	@python3 eco/spare_map.py assign --plan $(TS1_LANE)/plan.tcl --moves $(TS1_LANE)/moves.txt \
		--layout $(RELEASED_LANE)/final.def --liberty $(slow_libs) --mapped $(TS1_LANE)/map/mapped.v \
		--flop $(TS1_FLOP) --flop-islands '$(TS1_FLOP_ISLANDS)' --reach '$(TS1_REACH)' $(TS1_ASSIGN_OPTIONS) \
		--held-layers $(TS1_HELD_LAYERS) --buffers $(TS1_BUFFERS) --buffer-reach $(TS1_BUFFER_REACH) \
		--tcl $(TS1_LANE)/spares.tcl --used $(TS1_LANE)/spares_used.tsv > $(TS1_LANE)/logs/assign.log 2>&1 \
		|| { tail -20 $(TS1_LANE)/logs/assign.log; exit 1; }

ts1-used-list: $(TS1_LANE)/spares_used.tsv
	cp $< $(TS1_USED)

# ECO layout stages on release 1.3's routed lane, each from the checkpoint before it
# (ts1_stage: script, input database, log name, more variables)
define ts1_stage
	@mkdir -p $(TS1_LANE)/logs
	@echo "eco layout: rtmr_lane $(3)"
	@LEVEL=rtmr_lane OUT=$(TS1_LANE) SDC=constraints/rtmr_lane.func.sdc OTHER_SDC=constraints/rtmr_lane.shift.sdc \
	LEFS="$(rtmr_lane_LEFS)" LIBS="$(rtmr_lane_LIBS)" IN_DB=$(2) ECO_SPARES=$(TS1_LANE)/spares.tcl \
	ECO_SETTINGS=eco/ts1_filter/settings.tcl $(4) $(LAYOUT) $(1) > $(TS1_LANE)/logs/$(3).log 2>&1 \
	|| { tail -20 $(TS1_LANE)/logs/$(3).log; exit 1; }
endef
TS1_STAGE_SCRIPTS = $(STAGE_SCRIPTS) flow/rtmr_lane.tcl eco/ts1_filter/settings.tcl constraints/rtmr_lane.func.sdc constraints/rtmr_lane.shift.sdc

$(TS1_LANE)/edit.key: $(TS1_LANE)/spares.tcl $(RELEASED_LANE)/final.odb eco/spare_edit.tcl $(TS1_STAGE_SCRIPTS) FORCE
	$(call update_key,$(filter-out FORCE,$^),$(rtmr_lane_LIBS) $(rtmr_lane_LEFS))
$(TS1_LANE)/1_edit.odb $(TS1_LANE)/1_edit.def &: $(TS1_LANE)/edit.key
	@cmp -s $(TS1_LANE)/spares_used.tsv $(TS1_USED) || { echo "eco: $(TS1_USED) is not the list that the mapping writes (make ts1-used-list)"; exit 1; }
	$(call ts1_stage,eco/spare_edit.tcl,$(RELEASED_LANE)/final.odb,1_edit)

# The route, in a copy of the edited design whose held nets are special, spliced back
$(TS1_LANE)/route.key: $(TS1_LANE)/1_edit.def eco/hold_wires.py eco/spare_route.tcl $(TS1_STAGE_SCRIPTS) FORCE
	$(call update_key,$(filter-out FORCE,$^),$(rtmr_lane_LEFS))
$(TS1_LANE)/2_route.def: $(TS1_LANE)/route.key
	@echo "eco layout: rtmr_lane 2_route"
	@python3 eco/hold_wires.py special --design $(TS1_LANE)/1_edit.def --held $(TS1_LANE)/spares.tcl \
		--lef $(TECH_LEF) --out $(TS1_LANE)/2_route_held.def > $(TS1_LANE)/logs/2_route.log 2>&1 \
		|| { tail -5 $(TS1_LANE)/logs/2_route.log; exit 1; }
	@LEVEL=rtmr_lane OUT=$(TS1_LANE) LEFS="$(rtmr_lane_LEFS)" SCRATCH_DEF=$(TS1_LANE)/2_route_held.def \
	ECO_CHANGED=$(TS1_LANE)/reports/eco_changed_nets.txt ECO_SETTINGS=eco/ts1_filter/settings.tcl \
	$(LAYOUT) eco/spare_route.tcl >> $(TS1_LANE)/logs/2_route.log 2>&1 || { tail -20 $(TS1_LANE)/logs/2_route.log; exit 1; }
	@python3 eco/hold_wires.py splice --design $(TS1_LANE)/1_edit.def --routed $(TS1_LANE)/2_route_copy.def \
		--held $(TS1_LANE)/spares.tcl --out $@ >> $(TS1_LANE)/logs/2_route.log 2>&1 \
		|| { tail -5 $(TS1_LANE)/logs/2_route.log; exit 1; }

$(TS1_LANE)/2_route.odb: $(TS1_LANE)/2_route.def $(TS1_LANE)/spares.tcl eco/spare_load.tcl
	@LEVEL=rtmr_lane OUT=$(TS1_LANE) LEFS="$(rtmr_lane_LEFS)" ECO_ROUTED_DEF=$< ECO_SPARES=$(TS1_LANE)/spares.tcl \
	$(LAYOUT) eco/spare_load.tcl >> $(TS1_LANE)/logs/2_route.log 2>&1 || { tail -20 $(TS1_LANE)/logs/2_route.log; exit 1; }

$(TS1_LANE)/final.key: $(TS1_LANE)/2_route.odb eco/spare_finish.tcl $(TS1_STAGE_SCRIPTS) FORCE
	$(call update_key,$(filter-out FORCE,$^),$(rtmr_lane_LIBS) $(rtmr_lane_LEFS))
$(TS1_LANE)/final.odb $(TS1_LANE)/final.def $(TS1_LANE)/final.v $(TS1_LANE)/final.spef &: $(TS1_LANE)/final.key
	$(call ts1_stage,eco/spare_finish.tcl,$(TS1_LANE)/2_route.odb,final)

ts1-eco: $(TS1_LANE)/final.def

# The clock leaves that took spare flops, before and after
TS1_LEAVES = $(shell awk -F '\t' 'NR > 1 { print $$3 }' $(TS1_LANE)/reports/eco_clock_leaves.txt 2>/dev/null | sort -u)
ts1-clock-leaves: $(TS1_LANE)/final.odb
	@for level in released:$(RELEASED_LANE) eco:$(TS1_LANE); do \
	    name=$${level%%:*}; folder=$${level#*:}; \
	    LEVEL=rtmr_lane OUT=$(TS1_LANE) SDC=constraints/rtmr_lane.func.sdc LEFS="$(rtmr_lane_LEFS)" LIBS="$(rtmr_lane_LIBS)" \
	    IN_DB=$$folder/final.odb SPEF=$$folder/final.spef LEAVES="$(TS1_LEAVES)" TABLE=$(TS1_LANE)/reports/clock_leaves_$$name.txt \
	    $(LAYOUT) eco/clock_leaves.tcl > $(TS1_LANE)/logs/clock_leaves_$$name.log 2>&1 || { tail -5 $(TS1_LANE)/logs/clock_leaves_$$name.log; exit 1; }; \
	    echo "== $$name"; cat $(TS1_LANE)/reports/clock_leaves_$$name.txt; \
	done

# The used spares with their distances and nets, and what each island keeps
$(TS1_LANE)/reports/spares_report.txt: $(TS1_LANE)/final.def $(TS1_USED) eco/spare_report.py flow/rtmr_lane.tcl
	@python3 eco/spare_report.py --used $(TS1_USED) --layout $(TS1_LANE)/final.def --mix flow/rtmr_lane.tcl --out $@ > /dev/null
ts1-spares-report: $(TS1_LANE)/reports/spares_report.txt
	@cat $<

# Picture of the ECO lane, the used spares marked apart from the free ones
$(TS1_LANE)/rtmr_lane_eco.png: $(TS1_LANE)/final.def $(TS1_USED) flow/image.tcl flow/rtmr_lane.tcl flow/die.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(rtmr_lane_LEFS)" IN_DEF=$(TS1_LANE)/final.def USED_SPARES=$(TS1_USED) RESOLUTION=0.15 \
		IMAGE=$@ openroad -no_splash -gui -exit flow/image.tcl > $(TS1_LANE)/logs/image.log 2>&1 \
		|| { tail -20 $(TS1_LANE)/logs/image.log; exit 1; }
ts1-image: $(TS1_LANE)/rtmr_lane_eco.png
