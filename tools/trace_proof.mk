# The trace proof by the equivalence checker: release 1.1's RTL against a netlist of rtl/rtmr_trace.sv

TRACE_NETLIST_THREADS ?= 4
TRACE_NETLIST_DESIGN ?= rtl/rtmr_trace.sv

# The checker compares a netlist with a reference and takes no condition on an output, so both
# sides are wrapped in rtmr_trace_masked, which shows the SRAM write data only in a write. Its
# power-up model of registers without reset is its own. The proof took 3 minutes, with about six
# cores busy under threads: 4, so CI runs check-trace-proof instead. The bad input is given as
# TRACE_NETLIST_DESIGN=$(TRACE_PROOF_OUT)/rtmr_trace_no_subtraction.sv, after
# trace-proof-no-subtraction has written it.
#
# The checker refuses a path through a link, so its folder is made first and named by its real
# path, with the inputs one folder below.
TRACE_NETLIST_OUT = $(TRACE_PROOF_OUT)/netlist
.PHONY: check-trace-proof-netlist trace-proof-netlist-folder
trace-proof-netlist-folder:
	@mkdir -p $(TRACE_NETLIST_OUT)
check-trace-proof-netlist: trace-proof-netlist-folder
	$(call trace_proof_designs,$(TRACE_PROOF_OUT)/designs,$(TRACE_NETLIST_DESIGN))
	$(eval work := $(realpath $(TRACE_NETLIST_OUT)))
	@[ -n "$(work)" ] && rm -rf $(work)/in $(work)/difference.vcd && mkdir -p $(work)/in
	@gatesyn ref --threads $(TRACE_NETLIST_THREADS) --top rtmr_trace_masked --findings $(work)/in/ref.found -o $(work)/in/ref.v \
		$(TRACE_PROOF)/trace_masked.sv $(TRACE_PROOF_OUT)/designs/release_1_1.sv > $(work)/reference.log 2>&1
	@gatesyn --top rtmr_trace_masked $(addprefix --lib ,$(slow_libs)) --threads $(TRACE_NETLIST_THREADS) \
		--same-polarity --stages $(work)/in/stages -o $(work)/in/net.v \
		$(TRACE_PROOF)/trace_masked.sv $(TRACE_NETLIST_DESIGN) > $(work)/synthesis.log 2>&1
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: rtmr_trace_masked"; \
	   echo "verilog_design2_top: rtmr_trace_masked"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(slow_libs),'$(lib)'))]"; \
	   echo "mode: reset"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk]"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: 1"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 900"; \
	   echo "threads: $(TRACE_NETLIST_THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "trace_vcd: difference.vcd"; \
	   echo "log_file: eqcheck.log"; } > $(work)/job.yaml
	cd $(work) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
