# ------------------------------------------------------------------
# scan_checks.mk
# Scan shift simulation of the final netlist
# ------------------------------------------------------------------

SCAN_NETLIST ?= $(RESULTS_DIR)/6_final.v
SCAN_DIR     ?= $(CURDIR)/build/scan
SCAN_CASES   := $(SCAN_DIR)/cases

# ------------------------------------------------------------------
# Shift through every chain
# ------------------------------------------------------------------

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	SCAN_JOBS=$(NUM_CORES) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR)/final

# ------------------------------------------------------------------
# Broken chains that the check must reject
# ------------------------------------------------------------------

# Two scan inputs of core chain 2 swapped, which the trace and the
# bench both see, and one flop of rx chain 5 deaf to scan_en, which
# only the bench can see.
.PHONY: scan-shift-catches
scan-shift-catches: $(SCAN_NETLIST)
	@rm -rf $(SCAN_CASES)
	@mkdir -p $(SCAN_CASES)
	tclsh tests/scan/trace_chains.tcl $(SCAN_NETLIST) $(SCAN_CASES)/good > $(SCAN_CASES)/good.log 2>&1 \
	  || { cat $(SCAN_CASES)/good.log; echo "The chains of $(SCAN_NETLIST) are faulty already"; exit 1; }
	tclsh tests/cases/break_scan_chain.tcl $(SCAN_NETLIST) $(SCAN_CASES)/good/chain_flops.txt $(SCAN_CASES)/swapped.v
	tclsh tests/cases/tie_scan_enable.tcl $(SCAN_NETLIST) $(SCAN_CASES)/good/chain_flops.txt $(SCAN_CASES)/tied.v

	@if SCAN_JOBS=$(NUM_CORES) scripts/scan_shift.sh $(SCAN_CASES)/swapped.v $(SCAN_CASES)/swapped > $(SCAN_CASES)/swapped.log 2>&1; then \
	  echo "The scan shift check passed a chain with two scan inputs swapped"; exit 1; \
	fi
	@grep "^FAIL" $(SCAN_CASES)/swapped/chains.txt $(SCAN_CASES)/swapped/run.log
	@grep -q "^FAIL  200 of [0-9]* scan flops lie on no chain" $(SCAN_CASES)/swapped/chains.txt \
	  || { tail -5 $(SCAN_CASES)/swapped.log; echo "The trace missed the 200 flops cut off chain 2"; exit 1; }
	@grep -q "^FAIL  the chains shift through [0-9]* flops" $(SCAN_CASES)/swapped/run.log \
	  || { tail -5 $(SCAN_CASES)/swapped.log; echo "The bench missed the 200 flops cut off chain 2"; exit 1; }

	@if SCAN_JOBS=$(NUM_CORES) scripts/scan_shift.sh $(SCAN_CASES)/tied.v $(SCAN_CASES)/tied > $(SCAN_CASES)/tied.log 2>&1; then \
	  echo "The scan shift check passed a chain with a flop deaf to scan_en"; exit 1; \
	fi
	@grep "^FAIL" $(SCAN_CASES)/tied/run.log
	@grep -q "^PASS" $(SCAN_CASES)/tied/chains.txt \
	  || { tail -5 $(SCAN_CASES)/tied.log; echo "The trace failed the tied flop, which it cannot see"; exit 1; }
	@grep -q "^FAIL  chain 5:" $(SCAN_CASES)/tied/run.log \
	  || { tail -5 $(SCAN_CASES)/tied.log; echo "The bench missed the tied flop of chain 5"; exit 1; }
	@! grep "^FAIL  chain [0-46-9]:" $(SCAN_CASES)/tied/run.log \
	  || { echo "The bench failed chains that the tied flop does not touch"; exit 1; }
	@echo "The scan shift check caught both broken chains."
