# Sequential equivalence of the trace with release 1.1's

PROOF_BUILD ?= build/proof
TRACE_PROOF_OUT = $(PROOF_BUILD)/trace
TRACE_PROOF = checks/trace_proof
TRACE_PROOF_TIMEOUT ?= 600
TRACE_PROOF_RELEASE_1_1 = 70390ff

.PHONY: check-trace-proof check-trace-proof-fault trace-proof-no-subtraction trace-proof-reference

# What is proved
# The miter drives release 1.1's trace and rtl/rtmr_trace.sv with the same inputs. Each design
# powers up at any state of its own, the first edge is a reset edge, and rst_n is free after it.
# The trace resets synchronously on core_reset_n, which its synchronizer asserts at once and
# releases after two edges (the raw pin in test mode), so one forced edge with a free rst_n
# covers every reset that the top can give, and any later one.
#
# From the cycle after the first edge, armed, frozen, mismatch_frozen, write_ptr, wrapped,
# read_done, read_data, sram_ce and sram_we are compared in every cycle. Two outputs are compared
# only when their SRAM takes them, because a run without conditions fails in the first cycle:
#
#   sram_wd[s]    when sram_we[s]. In a cycle after a reset edge, release 1.1 gives the
#                 timestamp that was held before that edge (0 once reset has been held for two
#                 edges), and rtl/rtmr_trace.sv gives 0xffff. write_pending is cleared by reset,
#                 so sram_we is low in that cycle. The record field differs before the first
#                 write, from the power-up of last_record in each design.
#   sram_addr[s]  when sram_ce[s]. With no write pending it is read_address, which has no reset,
#                 so it differs until the first read request. This is the same in both releases
#                 and fails a design against itself too.
#
# The SRAM ignores its address while ce is low and its write data while we is low. The proof's
# invariants also bound these differences to the cycles named above.
#
# Bad input
# rtl/rtmr_trace.sv without the subtraction writes each entry with a timestamp one ahead. The
# fault run leaves the invariants out, so the first failure is the output's own, and it must be
# a counterexample from reset on sram_wd. An undecided run or a time-out fails both targets.

# trace_proof_designs: folder, design under proof
# The reference patch must give release 1.1's file exactly, by the checksum that it carries, and
# the copy is renamed so that both designs elaborate together. patch writes through no link, so
# its output is named by the folder's real path (build/ may be a link).
define trace_proof_designs
	@rm -rf $(1) && mkdir -p $(1)
	@patch -s -F 0 -r - -o "$$(realpath $(1))/release_1_1.sv" rtl/rtmr_trace.sv $(TRACE_PROOF)/release_1_1.patch
	@expected=$$(sed -n 's/^Release 1.1 sha256: //p' $(TRACE_PROOF)/release_1_1.patch); \
	actual=$$(sha256sum $(1)/release_1_1.sv | cut -d' ' -f1); \
	[ -n "$$expected" ] && [ "$$expected" = "$$actual" ] \
	    || { echo "trace-proof: the patched copy is not release 1.1's rtmr_trace ($$actual)"; exit 1; }
	@sed 's/^module rtmr_trace (/module rtmr_trace_1_1 (/' $(1)/release_1_1.sv > $(1)/rtmr_trace_1_1.sv
	@grep -q '^module rtmr_trace_1_1 (' $(1)/rtmr_trace_1_1.sv || { echo "trace-proof: no module to rename"; exit 1; }
	@cp $(2) $(TRACE_PROOF)/trace_miter.sv $(TRACE_PROOF)/trace_proof.sby $(1)/
endef

# trace_proof_run: folder, task
define trace_proof_run
	@(cd $(1) && timeout $(TRACE_PROOF_TIMEOUT) sby -f trace_proof.sby $(2)) > $(1)/sby.log 2>&1; status=$$?; \
	grep -E 'summary: (successful proof|engine_0 .* returned|counterexample trace|  failed assertion)|DONE' $(1)/sby.log | sed 's/^SBY [0-9:]* //'; \
	if [ $$status -eq 124 ]; then echo "trace-proof: stopped after $(TRACE_PROOF_TIMEOUT) s"; fi; exit $$status
endef

check-trace-proof:
	$(call trace_proof_designs,$(TRACE_PROOF_OUT)/proof,rtl/rtmr_trace.sv)
	$(call trace_proof_run,$(TRACE_PROOF_OUT)/proof,proof)
	@grep -q 'summary: successful proof by k-induction' $(TRACE_PROOF_OUT)/proof/sby.log \
	    && grep -q 'DONE (PASS, rc=0)' $(TRACE_PROOF_OUT)/proof/sby.log \
	    || { echo "check-trace-proof: no complete proof"; exit 1; }
	@echo "check-trace-proof: rtl/rtmr_trace.sv is equivalent to release 1.1's trace from reset"

# The proof on the bad input, which must fail
trace-proof-no-subtraction:
	@mkdir -p $(TRACE_PROOF_OUT)
	@patch -s -F 0 -r - -o "$$(realpath $(TRACE_PROOF_OUT))/rtmr_trace_no_subtraction.sv" rtl/rtmr_trace.sv \
	    $(TRACE_PROOF)/no_subtraction.patch
	$(call trace_proof_designs,$(TRACE_PROOF_OUT)/fault,$(TRACE_PROOF_OUT)/rtmr_trace_no_subtraction.sv)
	$(call trace_proof_run,$(TRACE_PROOF_OUT)/fault,fault)

TRACE_PROOF_FAULT = failed assertion trace_miter\.\\sram\[[0-9]+\]\.sram_wd at .* step [0-9]+
check-trace-proof-fault:
	@mkdir -p $(TRACE_PROOF_OUT)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) trace-proof-no-subtraction \
	    > $(TRACE_PROOF_OUT)/fault.log 2>&1; then \
	    echo "check-trace-proof-fault: the proof passed its bad input"; exit 1; \
	elif ! grep -q 'returned FAIL for basecase' $(TRACE_PROOF_OUT)/fault.log \
	    || ! grep -Eq '$(TRACE_PROOF_FAULT)' $(TRACE_PROOF_OUT)/fault.log; then \
	    echo "check-trace-proof-fault: the proof failed, but with no counterexample on sram_wd"; \
	    tail -5 $(TRACE_PROOF_OUT)/fault.log; exit 1; \
	else \
	    echo "check-trace-proof-fault: the proof failed: $$(grep -Em1 '$(TRACE_PROOF_FAULT)' $(TRACE_PROOF_OUT)/fault.log)"; \
	fi

# The reference patch, from the release's commit and its ECO patch, for a change of rtl/rtmr_trace.sv
trace-proof-reference:
	rm -rf $(TRACE_PROOF_OUT)/release_1_1 && mkdir -p $(TRACE_PROOF_OUT)/release_1_1
	git archive $(TRACE_PROOF_RELEASE_1_1) rtl eco | tar -x -C $(TRACE_PROOF_OUT)/release_1_1
	cd $(TRACE_PROOF_OUT)/release_1_1 && patch -p1 -s < eco/trace_mismatch/rtl.patch
	{ echo "Release 1.1's rtl/rtmr_trace.sv as a patch to the current one, written by make trace-proof-reference"; \
	  echo "(checks/trace_proof.mk) from commit $(TRACE_PROOF_RELEASE_1_1) with that commit's eco/trace_mismatch/rtl.patch."; \
	  echo "Generated, not edited by hand."; \
	  echo "Release 1.1 sha256: $$(sha256sum $(TRACE_PROOF_OUT)/release_1_1/rtl/rtmr_trace.sv | cut -d' ' -f1)"; \
	  diff -u --label a/rtl/rtmr_trace.sv --label b/rtl/rtmr_trace.sv rtl/rtmr_trace.sv \
	      $(TRACE_PROOF_OUT)/release_1_1/rtl/rtmr_trace.sv; [ $$? -eq 1 ]; } > $(TRACE_PROOF_OUT)/release_1_1.patch
	cp $(TRACE_PROOF_OUT)/release_1_1.patch $(TRACE_PROOF)/release_1_1.patch
