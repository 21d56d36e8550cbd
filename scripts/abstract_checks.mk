# ------------------------------------------------------------------
# abstract_checks.mk
# Hand-off abstract's pins and outline against release 1.3
# ------------------------------------------------------------------

ifeq ($(strip $(HANDOFF_LEF)),)
  $(error abstract_checks.mk must be included after flow/handoff.mk)
endif

PINS_LEF       ?= $(HANDOFF_LEF)
PINS_REFERENCE := views/1.3/$(DESIGN_NAME).lef
BAD_PINS_DIR   := $(BUILD_DIR)/pins_outline_bad

PINS_RUN = PINS_REFERENCE=$(PINS_REFERENCE) tclsh scripts/check_pins_outline.tcl

# ------------------------------------------------------------------
# Pins and outline
# ------------------------------------------------------------------

# Release 1.4 is a drop-in for 1.3, so the abstract keeps 1.3's size,
# origin, pins and port shapes.
.PHONY: check-pins-outline
check-pins-outline: $(PINS_LEF)
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/pins_outline.txt
	@PINS_LEF=$(PINS_LEF) PINS_REPORT=$(REPORT_DIR)/pins_outline.txt $(PINS_RUN)

# A copy of 1.3's abstract with one rectangle of ring_in_data[0] moved
# and the pin scan_in[1] left out must fail on exactly those two. A
# missing file, one cut short and one without pins must fail on reading.
.PHONY: check-pins-outline-catches
check-pins-outline-catches:
	@rm -rf $(BAD_PINS_DIR)
	@mkdir -p $(BAD_PINS_DIR)
	tclsh tests/cases/moved_pin_lef.tcl $(PINS_REFERENCE) $(BAD_PINS_DIR)
	@if PINS_LEF=$(BAD_PINS_DIR)/moved_pin.lef PINS_REPORT=$(BAD_PINS_DIR)/moved_pin.txt $(PINS_RUN) \
	    > $(BAD_PINS_DIR)/moved_pin.log 2>&1; then \
	  echo "The pin check passed an abstract with a moved and a missing pin"; exit 1; \
	fi
	@grep -q '^FAIL  pins .*, missing scan_in\[1\]$$' $(BAD_PINS_DIR)/moved_pin.txt \
	  || { echo "The pin check missed the pin scan_in[1]"; cat $(BAD_PINS_DIR)/moved_pin.log; exit 1; }
	@grep -q '^FAIL  pin ring_in_data\[0\] no Metal3 RECT .*not in 1.3$$' $(BAD_PINS_DIR)/moved_pin.txt \
	  || { echo "The pin check missed the moved rectangle of ring_in_data[0]"; cat $(BAD_PINS_DIR)/moved_pin.log; exit 1; }
	@test $$(grep -c "^FAIL" $(BAD_PINS_DIR)/moved_pin.txt) -eq 2 \
	  || { echo "The pin check failed on more than the two pins"; grep "^FAIL" $(BAD_PINS_DIR)/moved_pin.txt; exit 1; }
	@grep "^FAIL" $(BAD_PINS_DIR)/moved_pin.txt
	@for name in missing cut_short no_pins; do \
	  if PINS_LEF=$(BAD_PINS_DIR)/$$name.lef PINS_REPORT=$(BAD_PINS_DIR)/$$name.txt $(PINS_RUN) \
	      > $(BAD_PINS_DIR)/$$name.log 2>&1; then \
	    echo "The pin check passed the abstract $$name"; exit 1; \
	  fi; \
	  grep -q "^FAIL  abstract .* could not be read" $(BAD_PINS_DIR)/$$name.txt \
	    || { echo "The pin check failed $$name, but not on reading it"; cat $(BAD_PINS_DIR)/$$name.log; exit 1; }; \
	  grep "^FAIL" $(BAD_PINS_DIR)/$$name.txt; \
	done
	@echo "The pin check caught the four bad abstracts."
