# ------------------------------------------------------------------
# clock_checks.mk
# Skew schedule, hold buffers, cell counts and pin buffers of the
# final layout
# ------------------------------------------------------------------

ifeq ($(strip $(RESULTS_DIR)),)
  $(error clock_checks.mk must be included after RESULTS_DIR is set)
endif

# ------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------

FINAL_NETLIST   ?= $(RESULTS_DIR)/6_final.v
FINAL_SPEF      ?= $(RESULTS_DIR)/6_final.spef
FINAL_FAST_SPEF ?= $(FINAL_SPEF)
FINAL_DEF       ?= $(RESULTS_DIR)/6_final.def
SKEW_SCHEDULE   ?= $(BUILD_DIR)/$(DESIGN_NAME)_skew_schedule.txt

# The fast corner's SRAM views are characterised at -55 C.
SCHEDULE_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)

STA_EXE ?= $(shell command -v sta)

BAD_SCHEDULE_DIR := $(BUILD_DIR)/clock_schedule_bad
BAD_HOLD_DIR     := $(BUILD_DIR)/hold_buffers_bad
BAD_COUNT_DIR    := $(BUILD_DIR)/cell_counts_bad
BAD_PINS_DIR     := $(BUILD_DIR)/pin_buffers_bad

# The fast corner's figures are written first, into $(1), and the run
# at the slow corner checks the schedule and writes it with both.
SCHEDULE_FAST_RUN = SCHEDULE_ROLE=figures SCHEDULE_LIB_FILES="$(SCHEDULE_FAST_LIBS)" DESIGN_NAME=$(DESIGN_NAME) \
                    SCHEDULE_NETLIST=$(FINAL_NETLIST) SCHEDULE_SPEF=$(FINAL_FAST_SPEF) SCHEDULE_SDC=$(FUNC_SDC) \
                    SCHEDULE_FIGURES=$(1) $(STA_EXE) -no_splash -exit scripts/clock_schedule.tcl
SCHEDULE_RUN = SLOW_LIB_FILES="$(SYNTH_LIBS)" DESIGN_NAME=$(DESIGN_NAME) SCHEDULE_NETLIST=$(FINAL_NETLIST) \
               SCHEDULE_SPEF=$(FINAL_SPEF) SCHEDULE_SDC=$(FUNC_SDC) SCHEDULE_FAST_FIGURES=$(SCHEDULE_FIGURES) \
               $(STA_EXE) -no_splash -exit scripts/clock_schedule.tcl
SCHEDULE_FIGURES = $(REPORT_DIR)/clock_schedule_fast.txt
HOLD_RUN     = HOLD_LEFS="$(CHECK_LEFS)" HOLD_DEF=$(FINAL_DEF) \
               $(OPENROAD_EXE) -no_splash -exit scripts/hold_buffers.tcl
COUNT_RUN    = COUNT_LEFS="$(CHECK_LEFS)" COUNT_DEF=$(FINAL_DEF) \
               $(OPENROAD_EXE) -no_splash -exit scripts/cell_counts.tcl
PINS_RUN     = PINS_LEFS="$(CHECK_LEFS)" PINS_DEF=$(FINAL_DEF) \
               $(OPENROAD_EXE) -no_splash -exit scripts/pin_buffers.tcl

# ------------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------------

# Routed clock arrivals at the slow corner against the schedule, and
# the schedule itself as a hand-off view
.PHONY: clock-schedule clock-schedule-fast
clock-schedule-fast: $(FINAL_NETLIST) $(FINAL_FAST_SPEF)
	@test -n "$(STA_EXE)" || { echo "No sta found for the schedule check"; exit 1; }
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@rm -f $(SCHEDULE_FIGURES)
	$(call SCHEDULE_FAST_RUN,$(SCHEDULE_FIGURES)) > $(LOG_DIR)/clock_schedule_fast.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/clock_schedule_fast.log; exit 1; }

clock-schedule: clock-schedule-fast $(FINAL_NETLIST) $(FINAL_SPEF)
	@rm -f $(SKEW_SCHEDULE) $(REPORT_DIR)/clock_schedule.txt
	SCHEDULE_FILE=$(SKEW_SCHEDULE) SCHEDULE_REPORT=$(REPORT_DIR)/clock_schedule.txt $(SCHEDULE_RUN) \
	  > $(LOG_DIR)/clock_schedule.log 2>&1 \
	  || { cat $(REPORT_DIR)/clock_schedule.txt; tail -20 $(LOG_DIR)/clock_schedule.log; exit 1; }
	@cat $(SKEW_SCHEDULE) $(REPORT_DIR)/clock_schedule.txt

# Runs the check on case $(1) of tests/cases, which must fail it on
# each of the checks named in $(2) and on no other. The case's groups
# are timed at the fast corner first, as in the check of the layout.
define schedule_catch
	SCHEDULE_CASE=tests/cases/$(1).tcl $(call SCHEDULE_FAST_RUN,$(BAD_SCHEDULE_DIR)/$(1)_fast.txt) \
	  > $(BAD_SCHEDULE_DIR)/$(1)_fast.log 2>&1 || { tail -20 $(BAD_SCHEDULE_DIR)/$(1)_fast.log; exit 1; }
	@if SCHEDULE_CASE=tests/cases/$(1).tcl SCHEDULE_FILE=$(BAD_SCHEDULE_DIR)/$(1)_schedule.txt \
	    SCHEDULE_REPORT=$(BAD_SCHEDULE_DIR)/$(1).txt \
	    $(subst $(SCHEDULE_FIGURES),$(BAD_SCHEDULE_DIR)/$(1)_fast.txt,$(SCHEDULE_RUN)) \
	    > $(BAD_SCHEDULE_DIR)/$(1).log 2>&1; then \
	  echo "The schedule check passed the case $(1)"; exit 1; \
	fi
	@expected=0; for item in $(2); do \
	  grep -q "^FAIL  $$item " $(BAD_SCHEDULE_DIR)/$(1).txt 2>/dev/null \
	    || { echo "The schedule check failed $(1), but not on $$item"; tail -5 $(BAD_SCHEDULE_DIR)/$(1).log; exit 1; }; \
	  expected=$$((expected + 1)); \
	done; \
	test $$(grep -c "^FAIL" $(BAD_SCHEDULE_DIR)/$(1).txt) -eq $$expected \
	  || { echo "The schedule check failed $(1) on more than $(2)"; grep "^FAIL" $(BAD_SCHEDULE_DIR)/$(1).txt; exit 1; }
	@grep "^FAIL" $(BAD_SCHEDULE_DIR)/$(1).txt
endef

# A delay cell on one core leaf, another ahead of one ring register and
# the rx tree taken off its root delay chain must fail the core skew,
# the ring arrivals, the rx mean and the rx insertion at the slow
# corner. The bank read group scheduled 0.2 ns before its branch must
# fail on its arrivals. The core tree delayed by about 300 ps must fail
# the core mean and the core insertion against the nominal at the slow
# corner, and the bank read group's arrivals, since its branch hangs
# from the core root chain.
.PHONY: clock-schedule-catches
clock-schedule-catches: clock-schedule-fast $(FINAL_NETLIST) $(FINAL_SPEF)
	@test -n "$(STA_EXE)" || { echo "No sta found for the schedule check"; exit 1; }
	@rm -rf $(BAD_SCHEDULE_DIR)
	@mkdir -p $(BAD_SCHEDULE_DIR)
	$(call schedule_catch,clock_delay_added,"core_clk skew" "ring_clk arrivals" "rx_clk mean" "rx_clk insertion slow")
	$(call schedule_catch,unmet_offset_group,"bank_read arrivals")
	$(call schedule_catch,core_tree_late,"core_clk mean" "core_clk insertion slow" "bank_read arrivals")
	@echo "The schedule check caught the three bad cases."

# ------------------------------------------------------------------
# Hold buffer area
# ------------------------------------------------------------------

.PHONY: hold-buffers
hold-buffers: $(FINAL_DEF)
	@test -n "$(OPENROAD_EXE)" || { echo "No openroad found for the hold buffer check"; exit 1; }
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@rm -f $(REPORT_DIR)/hold_buffers.txt
	HOLD_REPORT=$(REPORT_DIR)/hold_buffers.txt $(HOLD_RUN) > $(LOG_DIR)/hold_buffers.log 2>&1 \
	  || { cat $(REPORT_DIR)/hold_buffers.txt; tail -20 $(LOG_DIR)/hold_buffers.log; exit 1; }
	@cat $(REPORT_DIR)/hold_buffers.txt

# A delay cell ahead of every scan flop's data input, named as the
# repair names its buffers, must fail the area limit.
.PHONY: hold-buffers-catches
hold-buffers-catches: $(FINAL_DEF)
	@test -n "$(OPENROAD_EXE)" || { echo "No openroad found for the hold buffer check"; exit 1; }
	@rm -rf $(BAD_HOLD_DIR)
	@mkdir -p $(BAD_HOLD_DIR)
	@if HOLD_CASE=tests/cases/hold_overrun.tcl HOLD_REPORT=$(BAD_HOLD_DIR)/hold_overrun.txt $(HOLD_RUN) \
	    > $(BAD_HOLD_DIR)/hold_overrun.log 2>&1; then \
	  echo "The hold buffer check passed a layout with a delay cell at every flop"; exit 1; \
	fi
	@grep -q "^FAIL  hold buffers take .* over " $(BAD_HOLD_DIR)/hold_overrun.txt 2>/dev/null \
	  || { echo "The hold buffer check failed, but not on the area"; tail -5 $(BAD_HOLD_DIR)/hold_overrun.log; exit 1; }
	@grep "^FAIL" $(BAD_HOLD_DIR)/hold_overrun.txt
	@echo "The hold buffer check caught the bad case."

# ------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------

.PHONY: cell-counts
cell-counts: $(FINAL_DEF)
	@test -n "$(OPENROAD_EXE)" || { echo "No openroad found for the cell count"; exit 1; }
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@rm -f $(REPORT_DIR)/cell_counts.txt
	COUNT_REPORT=$(REPORT_DIR)/cell_counts.txt $(COUNT_RUN) > $(LOG_DIR)/cell_counts.log 2>&1 \
	  || { cat $(REPORT_DIR)/cell_counts.txt; tail -20 $(LOG_DIR)/cell_counts.log; exit 1; }
	@cat $(REPORT_DIR)/cell_counts.txt

# A buffer ahead of every input of every scan flop but its clock, named
# as the repair names its buffers, must fail the bound.
.PHONY: cell-counts-catches
cell-counts-catches: $(FINAL_DEF)
	@test -n "$(OPENROAD_EXE)" || { echo "No openroad found for the cell count"; exit 1; }
	@rm -rf $(BAD_COUNT_DIR)
	@mkdir -p $(BAD_COUNT_DIR)
	@if COUNT_CASE=tests/cases/cell_overrun.tcl COUNT_REPORT=$(BAD_COUNT_DIR)/cell_overrun.txt $(COUNT_RUN) \
	    > $(BAD_COUNT_DIR)/cell_overrun.log 2>&1; then \
	  echo "The cell count passed a layout with four buffers at every flop"; exit 1; \
	fi
	@grep -q "^Cell overrun case: [1-9][0-9]* buffers added" $(BAD_COUNT_DIR)/cell_overrun.log \
	  || { echo "The cell overrun case added no buffer"; tail -5 $(BAD_COUNT_DIR)/cell_overrun.log; exit 1; }
	@grep -q "^FAIL  [0-9]* placed cells besides spares, over " $(BAD_COUNT_DIR)/cell_overrun.txt 2>/dev/null \
	  || { echo "The cell count failed, but not on the bound"; tail -5 $(BAD_COUNT_DIR)/cell_overrun.log; exit 1; }
	@grep "^FAIL" $(BAD_COUNT_DIR)/cell_overrun.txt
	@echo "The cell count caught the bad case."

# ------------------------------------------------------------------
# Pin buffers
# ------------------------------------------------------------------

.PHONY: pin-buffers
pin-buffers: $(FINAL_DEF)
	@test -n "$(OPENROAD_EXE)" || { echo "No openroad found for the pin buffer check"; exit 1; }
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@rm -f $(REPORT_DIR)/pin_buffers.txt
	PINS_REPORT=$(REPORT_DIR)/pin_buffers.txt $(PINS_RUN) > $(LOG_DIR)/pin_buffers.log 2>&1 \
	  || { cat $(REPORT_DIR)/pin_buffers.txt; tail -20 $(LOG_DIR)/pin_buffers.log; exit 1; }
	@cat $(REPORT_DIR)/pin_buffers.txt

# scan_en driving its loads straight from the pin, and beam_ready's
# buffer 200 um into the core, must each fail.
.PHONY: pin-buffers-catches
pin-buffers-catches: $(FINAL_DEF)
	@test -n "$(OPENROAD_EXE)" || { echo "No openroad found for the pin buffer check"; exit 1; }
	@rm -rf $(BAD_PINS_DIR)
	@mkdir -p $(BAD_PINS_DIR)
	@if PINS_CASE=tests/cases/unbuffered_pins.tcl PINS_REPORT=$(BAD_PINS_DIR)/unbuffered_pins.txt $(PINS_RUN) \
	    > $(BAD_PINS_DIR)/unbuffered_pins.log 2>&1; then \
	  echo "The pin buffer check passed a pin without its buffer and a buffer far from its pin"; exit 1; \
	fi
	@grep -q "^Unbuffered pins case: beam_ready's buffer moved" $(BAD_PINS_DIR)/unbuffered_pins.log \
	  || { echo "The unbuffered pins case was not made"; tail -5 $(BAD_PINS_DIR)/unbuffered_pins.log; exit 1; }
	@for item in "pin scan_en: " "pin beam_ready: buffer .* from the pin"; do \
	  grep -q "^FAIL  $$item" $(BAD_PINS_DIR)/unbuffered_pins.txt \
	    || { echo "The pin buffer check missed: $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(BAD_PINS_DIR)/unbuffered_pins.txt
	@echo "The pin buffer check caught the bad case."
