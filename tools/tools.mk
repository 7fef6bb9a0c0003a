# Command lines of the synthesis, layout, simulation and equivalence tools

THREADS ?= 8

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
REFERENCE = gatesyn ref --threads $(THREADS)
EQUIVALENCE = eqcheck
SIMULATOR = poppy

# Synthesis of LEVEL: top, output folder, constraints, libraries, black boxes, then the RTL
# (synthesize TOP,OUT,SDC,LIBERTY,LEF,BLACKBOX,RTL)
synthesize = THREADS=$(THREADS) $(SYNTHESIS) $(1) $(2) $(3) $(addprefix LIBERTY=,$(4)) \
	$(addprefix LEF=,$(5)) $(addprefix BLACKBOX=,$(6)) $(7)

# Four-state simulation of a file list, from X: file list, top
simulate_four_state = $(SIMULATOR) sim $(1) $(addprefix --top ,$(2)) --timescale 1ns/1ps

# Equivalence of a placed netlist with the RTL: level, netlist, synthesis stages, RTL, libraries,
# clocks. The checker refuses paths through a link and inputs in its own folder, so it runs in
# the real build folder with its inputs one folder below. Scan outputs come off both sides, and
# scan_en and test_mode are held at 0, so the functional logic is compared. Where the reference's
# findings name an x (a read past the end of an array that is not a power of two deep), the x may
# take any value, since the netlist gives one there and the RTL never reads it; the pass line then
# says golden_x: dont_care.
# Black boxes, such as the hardened lane at the top, are compared at their pins. The work folder
# is the level's unless a real (not linked) folder is given.
# (prove_equal LEVEL,NETLIST,STAGES,RTL,LIBS,CLOCKS,BLACKBOXES,FOLDER)
define prove_equal
	$(eval work := $(if $(8),$(8),$(realpath $(BUILD_FLOW))/$(1)/equivalence))
	@rm -rf $(work)
	@mkdir -p $(work)/in
	@$(REFERENCE) --top $(1) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(7)) --remove-port scan_out \
		--findings $(work)/in/ref.found -o $(work)/in/ref.v $(4) > $(work)/reference.log 2>&1
	@awk '/^module / { header = 1 } \
		header && /^[ \t]*scan_out[,)]/ { sub(/scan_out,/, ""); sub(/,?[ \t]*scan_out\);/, ");"); if ($$0 ~ /^[ \t]*$$/) next } \
		header && /\);/ { header = 0 } \
		/^[ \t]*output[ \t]+\[[0-9]+:0\][ \t]+scan_out;/ { sub(/output/, "wire") } \
		{ print }' $(2) > $(work)/in/net.v
	@cp -r $(3) $(work)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: $(1)"; \
	   echo "verilog_design2_top: $(1)"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$(grep -q '^x ' $(work)/in/ref.found && echo dont_care || echo free)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(6))]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 3600"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(work)/job.yaml
	cd $(work) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef
comma := ,
space := $(subst ,, )

# Settings of the layout tool's own, which every layout stage sources
export LAYOUT_HOOK = tools/layout_hook.tcl

# The tools' own commands, which CI looks for before it runs
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy
.PHONY: tool-commands
tool-commands:
	@echo $(TOOL_COMMANDS)
