# odivelas-RTMR

.DEFAULT_GOAL := help
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk

LANE = $(BUILD_FLOW)/rtmr_lane
TOP = $(BUILD_FLOW)/rtmr_top

.PHONY: help lane lane-synth lane-floorplan lane-place lane-timing lane-views lane-image top top-synth \
	check-floorplan check-floorplan-top early-lane early-top equivalence-lane clean-flow

help:
	@echo "make lane                 the lane partition through placement and placed timing"
	@echo "make lane-views           the placed lane's abstract and timing views for the top"
	@echo "make top                  the top through placement and placed timing"
	@echo "make check-floorplan      the placed lane against its floorplan and scan targets"
	@echo "make check-floorplan-top  the placed top against its floorplan and scan targets"
	@echo "make early-lane           sign-off's early checks on the placed lane"
	@echo "make early-top            sign-off's early checks on the placed top, or its netlist"
	@echo "make equivalence-lane     the last placed lane netlist against the RTL"
	@echo "make lane-image           a picture of the placed lane"

# Lane partition
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/6_place.odb
lane-timing: $(LANE)/7_repair.odb
lane: lane-timing
lane-views: $(LANE_VIEWS)/rtmr_lane.lef $(LANE_VIEWS)/rtmr_lane_slow.lib $(LANE_VIEWS)/rtmr_lane_typical.lib \
	$(LANE_VIEWS)/rtmr_lane_fast.lib

lane-image: $(BUILD_FLOW)/rtmr_lane.png
$(BUILD_FLOW)/rtmr_lane.png: $(LANE)/7_repair.odb
	QT_QPA_PLATFORM=offscreen LEFS="$(rtmr_lane_LEFS)" IN_DEF=$(LANE)/7_repair.def RESOLUTION=0.05 IMAGE=$@ \
		openroad -no_splash -exit flow/image.tcl > $(LANE)/logs/image.log 2>&1

# Top
top-synth: $(TOP)/1_synth.v
top: $(TOP)/7_repair.odb

# Floorplan and scan targets of the placed levels
check_floorplan = LEVEL=$(1) OUT=$(BUILD_FLOW)/$(1) SDC=constraints/$(1).func.sdc LEFS="$($(1)_LEFS)" \
	LIBS="$($(1)_LIBS)" IN_DB=$(BUILD_FLOW)/$(1)/6_place.odb $(LAYOUT) flow/check_floorplan.tcl 2>&1 \
	| grep -E '^(PASS|FAIL|      |check_floorplan|Error)'; exit $${PIPESTATUS[0]}
check-floorplan: $(LANE)/6_place.odb
	@$(call check_floorplan,rtmr_lane)
check-floorplan-top: $(TOP)/6_place.odb
	@$(call check_floorplan,rtmr_top)

# Sign-off's early checks, on the placed DEF or else the synthesized netlist
early-lane: $(LANE)/6_place.odb
	signoff run signoff/rtmr_lane.toml --early $(LANE)/6_place.def
early-top: $(TOP)/1_synth.v
	signoff run signoff/rtmr_top.toml --early $(if $(wildcard $(TOP)/6_place.def),$(TOP)/6_place.def,$(TOP)/1_synth.v)

# Equivalence of the last placed lane netlist with the RTL
equivalence-lane: $(LANE)/7_repair.odb
	$(call prove_equal,rtmr_lane,$(LANE)/7_repair.v,$(LANE)/synth/stages,$(rtmr_lane_RTL),$(rtmr_lane_LIBS),core_clk tx_clk us_rx_clk ds_rx_clk test_clk)

clean-flow:
	rm -rf $(BUILD_FLOW)
