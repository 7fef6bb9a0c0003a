# odivelas-RTMR

.DEFAULT_GOAL := help
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include tb/bench.mk
include flow/handoff.mk
include eco/eco.mk
include checks/trace_proof.mk
include tools/trace_proof.mk

LANE = $(BUILD_FLOW)/rtmr_lane
TOP = $(BUILD_FLOW)/rtmr_top

# The sign-off command, on THREADS cores where THREADS is given on the command line or in the
# environment, else on the sign-off's own default, every core
SIGNOFF_RUN = signoff run$(if $(filter file,$(origin THREADS)),, -j $(THREADS))

.PHONY: help lane lane-synth lane-floorplan lane-place lane-timing lane-cts lane-route lane-gds lane-views lane-image \
	top top-synth top-cts top-route top-gds top-image \
	check-floorplan check-floorplan-top early-lane early-top equivalence-lane clean-flow bump-sources \
	ci-flow check-faults check-faults-top ci signoff bench

help:
	@echo "make ci                   the test command: function checks with mutants of both levels, the lane's"
	@echo "                          flow checks"
	@echo "make signoff              both levels from rtl/ to GDS, the whole sign-off of each and the own scripts"
	@echo "                          (earlier releases from their commits: README.rst)"
	@echo "make bench                the testbench's runs on the RTL (built on THREADS cores), the AHB reset sweep"
	@echo "                          and the lane testbench"
	@echo "make bench-lane           the lane testbench's runs, in Verilator and in the four-state simulator"
	@echo "make lane                 the lane partition through placement and placed timing"
	@echo "make lane-cts             the lane's clock trees, repair against them and post-tree timing"
	@echo "make lane-route           the lane routed, checked for antennas and filled, with its final timing"
	@echo "make lane-gds             the routed lane's GDS, with the kit's cells merged"
	@echo "make lane-views           the routed lane's abstract and timing views for the top"
	@echo "make top                  the top through placement and placed timing"
	@echo "make top-cts              the top's clock trunks to the lanes and the column's trees"
	@echo "make top-route            the top routed, checked for antennas and filled, with its final timing"
	@echo "make top-gds              the routed top's GDS, with the lanes and the kit's cells merged"
	@echo "make top-image            pictures of the routed top: its floorplan, its M8/M9 mesh and its M6/M7"
	@echo "                          straps, in build/flow (doc/images keeps copies)"
	@echo "make handoff              GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, the Gray-bus report,"
	@echo "                          the bench's measurements and the timing model check, in build/handoff"
	@echo "make eco ECO=NAME         an ECO on the routed top: the patches of eco/NAME/ applied to a copy of the"
	@echo "                          RTL, bench and model, synthesized and copied into the top's layout by the ECO"
	@echo "                          stages of eco/eco.mk, routed, repaired and written to GDS; not in make signoff"
	@echo "                          or make ci (release 1.1 was one, at commit 70390ff)"
	@echo "make eco-bench ECO=NAME   the testbench's runs on the ECO's patched RTL"
	@echo "make eco-checks ECO=NAME  the own checks on the ECO layout"
	@echo "make eco-equivalence ECO=NAME"
	@echo "                          the ECO layout's netlist against the patched RTL"
	@echo "make check-floorplan      the placed lane against its floorplan and scan targets"
	@echo "make check-floorplan-top  the placed top against its floorplan and scan targets"
	@echo "make check-spares         the spare cells of both routed levels against their plan"
	@echo "make check-trace-proof    release 1.1's trace against rtl/rtmr_trace.sv, sequentially equal from reset"
	@echo "make early-lane           sign-off's early checks on the placed lane"
	@echo "make early-top            sign-off's early checks on the placed top, or its netlist"
	@echo "make equivalence-lane     the last placed lane netlist against the RTL"
	@echo "make lane-image           a picture of the routed lane: its clock domains, port bands and spare"
	@echo "                          islands, in build/flow (doc/images keeps a copy)"
	@echo "make bump-sources         the top's bump sources in its sign-off configuration"
	@echo "make ci-flow              the lane through detailed placement, equivalence, early checks, floorplan check"
	@echo "make check-faults         the flow's own checks, each on a bad input that it must stop"
	@echo "make check-faults-top     the same for the top's floorplan check"

# Lane partition
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/6_place.odb
lane-timing: $(LANE)/7_repair.odb
lane: lane-timing
lane-cts: $(LANE)/8_cts.odb
lane-route: $(LANE)/final.odb
lane-gds: $(LANE)/final.gds
lane-views: $(LANE_VIEWS)/rtmr_lane.lef $(LANE_VIEWS)/rtmr_lane_slow.lib $(LANE_VIEWS)/rtmr_lane_typical.lib \
	$(LANE_VIEWS)/rtmr_lane_fast.lib

# The registers coloured by clock domain, with the domains' boxes, the port bands and the spare
# islands labelled, in a session of the GUI, which draws the labels and the scale
lane-image: $(BUILD_FLOW)/rtmr_lane.png
$(BUILD_FLOW)/rtmr_lane.png: $(LANE)/final.odb flow/image.tcl flow/open.tcl flow/rtmr_lane.tcl flow/die.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(rtmr_lane_LEFS)" IN_DEF=$(LANE)/final.def RESOLUTION=0.15 IMAGE=$@ \
		openroad -no_splash -gui -exit flow/image.tcl > $(LANE)/logs/image.log 2>&1 || { tail -20 $(LANE)/logs/image.log; exit 1; }

# Top
top-synth: $(TOP)/1_synth.v
top: $(TOP)/7_repair.odb
top-cts: $(TOP)/8_cts.odb
top-route: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

# The floorplan with the power grid off and the lanes, SRAM groups, column and notch labelled, then
# the power grid alone, in one session of the GUI, which draws the labels and rulers
TOP_IMAGES = $(BUILD_FLOW)/rtmr_top.png $(BUILD_FLOW)/rtmr_top_mesh.png $(BUILD_FLOW)/rtmr_top_straps.png
top-image: $(TOP_IMAGES)
$(TOP_IMAGES) &: $(TOP)/final.odb flow/image_top.tcl flow/die.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(rtmr_top_LEFS)" IN_DEF=$(TOP)/final.def RESOLUTION=0.5 \
		IMAGE=$(BUILD_FLOW)/rtmr_top.png MESH_IMAGE=$(BUILD_FLOW)/rtmr_top_mesh.png STRAPS_IMAGE=$(BUILD_FLOW)/rtmr_top_straps.png \
		openroad -no_splash -gui -exit flow/image_top.tcl > $(TOP)/logs/image.log 2>&1 || { tail -20 $(TOP)/logs/image.log; exit 1; }

# Power sources at the top's bumps, written into its sign-off configuration from the floorplan
bump-sources: $(TOP)/2_floorplan.odb
	@LEVEL=rtmr_top OUT=$(TOP) SDC=constraints/rtmr_top.func.sdc LEFS="$(rtmr_top_LEFS)" LIBS="$(rtmr_top_LIBS)" \
		IN_DB=$< $(LAYOUT) flow/bump_sources.tcl > $(TOP)/logs/bump_sources.log 2>&1 \
		|| { tail -20 $(TOP)/logs/bump_sources.log; exit 1; }
	@grep '^Bumps' $(TOP)/logs/bump_sources.log

# Floorplan and scan targets of the placed levels
check_floorplan = LEVEL=$(1) OUT=$(BUILD_FLOW)/$(1) SDC=constraints/$(1).func.sdc LEFS="$($(1)_LEFS)" \
	LIBS="$($(1)_LIBS)" IN_DB=$(BUILD_FLOW)/$(1)/$(2).odb $(LAYOUT) flow/check_floorplan.tcl 2>&1 \
	| grep -E '^(PASS|FAIL|      |check_floorplan|Error)'; exit $${PIPESTATUS[0]}
check-floorplan: $(LANE)/6_place.odb
	@$(call check_floorplan,rtmr_lane,6_place)
check-floorplan-top: $(TOP)/6_place.odb
	@$(call check_floorplan,rtmr_top,6_place)

# Sign-off's early checks, on the placed DEF or else the synthesized netlist
early-lane: $(LANE)/6_place.odb
	$(SIGNOFF_RUN) signoff/rtmr_lane.toml --early $(LANE)/6_place.def
early-top: $(TOP)/1_synth.v
	$(SIGNOFF_RUN) signoff/rtmr_top.toml --early $(if $(wildcard $(TOP)/6_place.def),$(TOP)/6_place.def,$(TOP)/1_synth.v)

# Equivalence of the last placed lane netlist with the RTL
equivalence-lane: $(LANE)/7_repair.odb
	$(call prove_equal,rtmr_lane,$(LANE)/7_repair.v,$(LANE)/synth/stages,$(rtmr_lane_RTL),$(rtmr_lane_LIBS),core_clk tx_clk us_rx_clk ds_rx_clk test_clk)

# Continuous integration
# The lane goes through global placement, its scan stitch and detailed placement, where the flow's
# own checks stop it on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply. Its stitched netlist is then proved equal to the RTL, both
# levels get sign-off's early checks (the top on its synthesized netlist, with views of this
# lane), and the legalized lane is held to its floorplan and scan targets: the keep-outs bind
# legal cells only, so the globally placed lane, with cells across the port bands, is one of the
# bad inputs that the check must stop.
CI_VIEWS = $(LANE)/global_views
# The equivalence runs in a make of its own, so that its work folder is named after build/flow
# exists; in a fresh checkout this make expands its recipe before that.
ci-flow:
	@$(MAKE) --no-print-directory $(LANE)/6_place.odb
	@$(MAKE) --no-print-directory ci-equivalence
	@$(MAKE) --no-print-directory LANE_VIEWS=$(CI_VIEWS) LANE_VIEWS_FROM=5_stitch lane-views top-synth
	$(SIGNOFF_RUN) signoff/rtmr_lane.toml --early $(LANE)/5_stitch.def
	$(SIGNOFF_RUN) signoff/rtmr_top.toml --early $(TOP)/1_synth.v -D lane_views=$(CI_VIEWS)
	@$(MAKE) --no-print-directory check-spares-placed check-cases-spares
	@$(MAKE) --no-print-directory check-trace-proof check-trace-proof-fault
	@$(MAKE) --no-print-directory check-faults
	@$(call check_floorplan,rtmr_lane,6_place)

.PHONY: ci-equivalence
ci-equivalence:
	$(call prove_equal,rtmr_lane,$(LANE)/5_stitch.v,$(LANE)/synth/stages,$(rtmr_lane_RTL),$(rtmr_lane_LIBS),core_clk tx_clk us_rx_clk ds_rx_clk test_clk)

# Bad inputs of the flow's own checks, each of which must stop with its message. The same checks
# on the clean floorplan come first, so that each failure is the bad input's own.
FAULTS = $(LANE)/faults
# expect_failure: name, script, checkpoint, variables, message
define expect_failure
	@mkdir -p $(FAULTS)
	@if LEVEL=rtmr_lane OUT=$(FAULTS) SDC=constraints/rtmr_lane.func.sdc OTHER_SDC=constraints/rtmr_lane.shift.sdc \
	    LEFS="$(rtmr_lane_LEFS)" LIBS="$(rtmr_lane_LIBS)" IN_DB=$(LANE)/$(3).odb $(4) \
	    $(LAYOUT) $(2) > $(FAULTS)/$(1).log 2>&1; then \
	    echo "check-faults: $(1) passed a bad input"; exit 1; \
	elif ! grep -q '$(5)' $(FAULTS)/$(1).log; then \
	    echo "check-faults: $(1) failed, but not with '$(5)'"; tail -5 $(FAULTS)/$(1).log; exit 1; \
	else \
	    echo "check-faults: $(1) stopped: $$(grep -m1 '$(5)' $(FAULTS)/$(1).log)"; \
	fi
endef
check-faults: $(LANE)/2_floorplan.odb $(LANE)/5_stitch.odb $(LANE)/6_place.odb
	@mkdir -p $(FAULTS)
	@LEVEL=rtmr_lane OUT=$(FAULTS) SDC=constraints/rtmr_lane.func.sdc OTHER_SDC=constraints/rtmr_lane.shift.sdc \
	    LEFS="$(rtmr_lane_LEFS)" LIBS="$(rtmr_lane_LIBS)" IN_DB=$(LANE)/2_floorplan.odb \
	    $(LAYOUT) flow/check_case.tcl > $(FAULTS)/clean.log 2>&1 || { echo "check-faults: the clean floorplan fails"; tail -5 $(FAULTS)/clean.log; exit 1; }
	$(call expect_failure,missing_object,flow/check_case.tcl,2_floorplan,SDC=tests/cases/missing_object.sdc,constraints: .* name objects that the design does not have)
	$(call expect_failure,unconstrained_output,flow/check_case.tcl,2_floorplan,SDC=tests/cases/unconstrained_output.sdc,endpoints: .* have no timing constraint)
	$(call expect_failure,illegal_macro,flow/check_case.tcl,2_floorplan,CASE=tests/cases/illegal_macro.tcl,macros: u_stray_sram reaches outside the die)
	$(call expect_failure,unconnected_supply,flow/check_case.tcl,2_floorplan,CASE=tests/cases/unconnected_supply.tcl,supplies: VDD is not in one piece)
	$(call expect_failure,pin_off_side,flow/check_floorplan.tcl,6_place,CASE=tests/cases/pin_off_side.tcl,FAIL  pins on their sides)
	$(call expect_failure,unlegalized_keep_out,flow/check_floorplan.tcl,5_stitch,,FAIL  no cell in .* keep-outs)

# The top's own bad input: bump sources left off their straps
check-faults-top: $(TOP)/6_place.odb
	$(call expect_failure,stray_source,flow/check_floorplan.tcl,6_place,LEVEL=rtmr_top SDC=constraints/rtmr_top.func.sdc \
		OTHER_SDC=constraints/rtmr_top.shift.sdc LEFS="$(rtmr_top_LEFS)" LIBS="$(rtmr_top_LIBS)" IN_DB=$(TOP)/6_place.odb \
		CASE=tests/cases/stray_source.tcl,FAIL  .* power sources on their straps)

clean-flow:
	rm -rf $(BUILD_FLOW)

# Continuous integration: the sign-off's function checks with coverage and mutants of both
# levels on rtl/, the lane's flow through detailed placement with its own checks, equivalence
# and early sign-off, the AHB slave's core reset sweep and the lane testbench in both
# simulators. The parts share nothing, so they run side by side, each log kept whole.
ci:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target ci-function-lane ci-function-top ci-flow bench-ahb-reset \
		bench-lane

.PHONY: ci-function-lane ci-function-top
ci-function-lane:
	$(SIGNOFF_RUN) signoff/rtmr_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/rtmr_lane
ci-function-top:
	$(SIGNOFF_RUN) signoff/rtmr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/rtmr_top

# Both levels from a clean checkout to GDS, the whole sign-off of each, then the own scripts.
# Every step runs even after one fails, and the verdicts are summed up at the end. SIGNOFF_ARGS
# passes options such as --record to both runs.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff/logs
SIGNOFF_STEPS = rtmr_lane rtmr_top checks
signoff:
	@mkdir -p $(SIGNOFF_LOGS); failed=; \
	$(MAKE) --no-print-directory lane-gds lane-views || failed="$$failed lane-layout"; \
	$(SIGNOFF_RUN) signoff/rtmr_lane.toml $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOGS)/rtmr_lane.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed rtmr_lane"; \
	$(MAKE) --no-print-directory top-gds || failed="$$failed top-layout"; \
	$(SIGNOFF_RUN) signoff/rtmr_top.toml $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOGS)/rtmr_top.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed rtmr_top"; \
	$(MAKE) --no-print-directory checks 2>&1 | tee $(SIGNOFF_LOGS)/checks.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed checks"; \
	echo "== summary"; \
	for log in $(SIGNOFF_STEPS); do \
	    line=$$(grep -h -E '^(SIGNOFF|checks:) ' $(SIGNOFF_LOGS)/$$log.log 2>/dev/null | tail -1); \
	    echo "$${line:-$$log: no verdict}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"
