# ------------------------------------------------------------------
# mutant_proofs.mk
# Proofs of the surviving lane sequencer mutants
# ------------------------------------------------------------------

MUTANT_PROOF_DIR  ?= $(BUILD_DIR)/mutant_proofs

# The lane cut's proof takes about 140 s at LANES 4 and 18 s at LANES 2,
# so the limit of each job leaves it about twice its time.
MUTANT_PROOF_TIME ?= 300

# The proofs run at the top level's LANES, so every lane of the built
# design is in the lane cut.
PROOF_LANES = $(shell sed -n 's/^ *parameter int LANES = \([0-9][0-9]*\).*/\1/p' rtl/pushkar_tdb.sv)

# ------------------------------------------------------------------
# Cuts
# ------------------------------------------------------------------

# Macros read only as black boxes, so the stubs' outputs play no part.
PROOF_LIBRARY := tests/scan/sram_stubs.v

OUTPUT_CUT       := sequencer_output_cut
OUTPUT_CUT_FILES := tests/proofs/sequencer_output_cut.sv rtl/sync_bit.sv rtl/beam_fifo.sv rtl/beam_output.sv

LANE_CUT             := sequencer_lane_cut
LANE_CUT_FILES       := tests/proofs/sequencer_lane_cut.sv rtl/sync_bit.sv rtl/clock_gate.sv \
                        tb/models/sg13g2_slgcp_1.v rtl/sine_table.sv rtl/steering_table.sv rtl/mac_lane.sv
LANE_CUT_CONDITIONAL := u_sequencer.swath_now u_sequencer.chain_swath g_lane[*].u_lane.index_pipe

# ------------------------------------------------------------------
# One proof job
# ------------------------------------------------------------------

# $(1) job, $(2) mutant in tests/cases, $(3) cut, $(4) cut files,
# $(5) registers compared under a condition. Leaves the verdict in
# $(MUTANT_PROOF_DIR)/$(1)/mutant/status.
define MUTANT_PROOF_JOB
	@rm -rf $(MUTANT_PROOF_DIR)/$(1)
	@mkdir -p $(MUTANT_PROOF_DIR)/$(1)
	sed -f tests/cases/$(2).sed rtl/lane_sequencer.sv > $(MUTANT_PROOF_DIR)/$(1)/lane_sequencer.sv
	@! cmp -s rtl/lane_sequencer.sv $(MUTANT_PROOF_DIR)/$(1)/lane_sequencer.sv \
	  || { echo "tests/cases/$(2).sed no longer changes rtl/lane_sequencer.sv"; exit 1; }
	PROOF_TOP=$(3) PROOF_FILES="$(4)" PROOF_LIBRARY="$(PROOF_LIBRARY)" PROOF_LANES=$(PROOF_LANES) \
	  PROOF_ORIGINAL=rtl/lane_sequencer.sv PROOF_MUTANT=$(MUTANT_PROOF_DIR)/$(1)/lane_sequencer.sv \
	  PROOF_CONDITIONAL="$(5)" PROOF_MITER=$(MUTANT_PROOF_DIR)/$(1)/miter.il \
	  yosys -q -l $(MUTANT_PROOF_DIR)/$(1)/miter.log -c tests/proofs/build_miter.tcl > /dev/null \
	  || { tail -5 $(MUTANT_PROOF_DIR)/$(1)/miter.log; exit 1; }
	cp tests/proofs/mutant.sby $(MUTANT_PROOF_DIR)/$(1)/
	cd $(MUTANT_PROOF_DIR)/$(1) && timeout $(MUTANT_PROOF_TIME) sby -f mutant.sby > sby.log 2>&1 \
	  || echo "sby ended with status $$?"
	@grep "summary:" $(MUTANT_PROOF_DIR)/$(1)/sby.log || tail -5 $(MUTANT_PROOF_DIR)/$(1)/sby.log
endef

# A proof passes on a full proof alone.
define MUTANT_PROOF_PASSED
	@grep -qx "PASS.*" $(MUTANT_PROOF_DIR)/$(1)/mutant/status 2>/dev/null \
	  || { echo "$(1): no proof ($$(cat $(MUTANT_PROOF_DIR)/$(1)/mutant/status 2>/dev/null || echo 'no verdict'))"; exit 1; }
	@echo "$(1): proved"
endef

# A caught mutant must give a counterexample from reset, not an
# induction step that fails.
define MUTANT_PROOF_FAILED
	@grep -qx "FAIL.*" $(MUTANT_PROOF_DIR)/$(1)/mutant/status 2>/dev/null \
	  || { echo "$(1): no counterexample ($$(cat $(MUTANT_PROOF_DIR)/$(1)/mutant/status 2>/dev/null || echo 'no verdict'))"; exit 1; }
	@grep -q "returned FAIL for basecase" $(MUTANT_PROOF_DIR)/$(1)/sby.log \
	  || { echo "$(1): the failure is not a counterexample from reset"; exit 1; }
	@test -s $(MUTANT_PROOF_DIR)/$(1)/mutant/engine_0/trace.vcd || { echo "$(1): no trace"; exit 1; }
	@echo "$(1): counterexample in $(MUTANT_PROOF_DIR)/$(1)/mutant/engine_0/trace.vcd"
endef

.PHONY: mutant-proof-tools
mutant-proof-tools:
	@for tool in yosys sby yosys-smtbmc z3 timeout; do \
	  command -v $$tool > /dev/null || { echo "$$tool not found"; exit 1; }; \
	done
	@test -n "$(PROOF_LANES)" || { echo "No LANES default found in rtl/pushkar_tdb.sv"; exit 1; }

# ------------------------------------------------------------------
# Surviving mutants 25 and 100 (99 in run R16)
# ------------------------------------------------------------------

.PHONY: mutant-proofs
mutant-proofs: mutant-proof-tools
	$(call MUTANT_PROOF_JOB,frame_len_no_swath,frame_len_no_swath,$(OUTPUT_CUT),$(OUTPUT_CUT_FILES),)
	$(call MUTANT_PROOF_PASSED,frame_len_no_swath)
	$(call MUTANT_PROOF_JOB,swath_now_after_frame,swath_now_after_frame,$(LANE_CUT),$(LANE_CUT_FILES),$(LANE_CUT_CONDITIONAL))
	$(call MUTANT_PROOF_PASSED,swath_now_after_frame)

# ------------------------------------------------------------------
# Mutant 33, which the bench catches, on both cuts
# ------------------------------------------------------------------

# Mutant 1 changes the frame end, more than 2,048 cycles after a frame
# starts, which is beyond any base case of a few minutes. Mutant 33
# changes snapshot_event within about six cycles of reset.
.PHONY: mutant-proofs-catches
mutant-proofs-catches: mutant-proof-tools
	$(call MUTANT_PROOF_JOB,output_cut_caught,event_without_rx,$(OUTPUT_CUT),$(OUTPUT_CUT_FILES),)
	$(call MUTANT_PROOF_FAILED,output_cut_caught)
	$(call MUTANT_PROOF_JOB,lane_cut_caught,event_without_rx,$(LANE_CUT),$(LANE_CUT_FILES),$(LANE_CUT_CONDITIONAL))
	$(call MUTANT_PROOF_FAILED,lane_cut_caught)
	@echo "Both cuts caught mutant 33."
