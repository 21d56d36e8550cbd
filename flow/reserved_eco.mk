# ------------------------------------------------------------------
# reserved_eco.mk
# Release 1.3, reserved request bits, as a metal-only ECO
# ------------------------------------------------------------------

ECO_DIR       := $(CURDIR)/build/reserved_eco
ECO_SRC_DIR   := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_TABLE     := $(CURDIR)/eco/reserved_bits.txt
ECO_SPARES    := $(CURDIR)/runs/reserved_eco_spares.txt
ECO_CONFIG    := signoff/pushkar_tdb_eco.toml
BASE_RESULTS  := $(BUILD_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base
ECO_RESULTS   := $(BUILD_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

# The patched copy holds every RTL and bench file, so the same lists
# serve, two folders down.
ECO_RTL_FILES   := $(addprefix build/reserved_eco/src/,$(RTL_FILES))
ECO_BENCH_FILES := $(addprefix build/reserved_eco/src/,$(BENCH_FILES))

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

$(eval $(call input_stamp,reserved_eco_sources,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) eco/design.json,,))

.PHONY: eco-sources
eco-sources: $(ECO_SRC_DIR)/applied

$(ECO_SRC_DIR)/applied: $(STAMP_DIR)/reserved_eco_sources.inputs
	@test -n "$(ECO_PATCHES)" || { echo "No patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC_DIR)
	mkdir -p $(ECO_SRC_DIR)
	cp -r rtl tb $(ECO_SRC_DIR)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC_DIR) < $$patch || exit 1; done
	@! find $(ECO_SRC_DIR) -name '*.rej' | grep -q . || { echo "A patch left rejects"; exit 1; }
	touch $@

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The netlist is sign-off's files.synth for the ECO, and the reference
# of the routed proof. The layout is not made from it.
ECO_SYNTH_INPUTS := $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEFS)
$(eval $(call input_stamp,reserved_eco_synth,$(ECO_SYNTH_INPUTS),| $(ECO_SRC_DIR)/applied,$(SYNTH_VERSION)))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): $(STAMP_DIR)/reserved_eco_synth.inputs
	@mkdir -p $(LOG_DIR)
	rm -rf $(ECO_SYNTH_DIR)
	SDC_FILE=$(FUNC_SDC) $(SYNTH_CMD) > $(LOG_DIR)/reserved_eco_synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/reserved_eco_synth.log; exit 1; }
	$(call SYNTH_REF_CMD,$(ECO_SYNTH_DIR)/reference.v) > $(LOG_DIR)/reserved_eco_reference.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/reserved_eco_reference.log; exit 1; }
	@grep -E "^(unit|u_scheduler |total)" $(ECO_SYNTH_DIR)/units.txt

# ------------------------------------------------------------------
# The ECO variant
# ------------------------------------------------------------------

# Own checks and views of the ECO go to folders of their own, so that
# both releases keep theirs side by side. The floorplan check reads the
# ECO's final layout, and 1.2's placed layout is the start of its
# utilization.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) SIGNOFF_CONFIG=$(ECO_CONFIG) \
             STAMP_DIR=$(BUILD_DIR)/stamps/$(ECO_VARIANT) REPORT_DIR=$(BUILD_DIR)/reports/$(ECO_VARIANT) \
             LOG_DIR=$(BUILD_DIR)/logs/$(ECO_VARIANT) EQUIV_REF_DIR=$(ECO_SYNTH_DIR) \
             HANDOFF_DIR=$(CURDIR)/build/handoff_eco VIEWS_WORK_DIR=$(CURDIR)/build/views_eco \
             EXTRACTION_DIR=build/signoff/handoff_eco MODELS_DIR=$(CURDIR)/build/check_models_eco \
             SDC_CHECK_DIR=$(CURDIR)/build/check_handoff_sdc_eco \
             SCAN_DIR=$(CURDIR)/build/scan_eco SIM_DIR=$(CURDIR)/build/sim_eco \
             BAD_SCHEDULE_DIR=$(BUILD_DIR)/clock_schedule_bad_eco BAD_HOLD_DIR=$(BUILD_DIR)/hold_buffers_bad_eco \
             BAD_COUNT_DIR=$(BUILD_DIR)/cell_counts_bad_eco BAD_PLACE_DIR=$(BUILD_DIR)/place_check_bad_eco \
             SKEW_SCHEDULE=$(BUILD_DIR)/$(DESIGN_NAME)_eco_skew_schedule.txt \
             LAYOUT_DEF=$(ECO_RESULTS)/6_final.def CHECK_START_DEF=$(BUILD_DIR)/$(DESIGN_NAME)_placed.def \
             CHECK_USED_SPARES=$(ECO_SPARES) SPARE_MAP_USED=$(ECO_SPARES) \
             FINAL_EQUIV_DIR=$(realpath $(BUILD_DIR))/equivalence_final_eco \
             FINAL_EQUIV_V=$(BUILD_DIR)/$(DESIGN_NAME)_eco_routed_no_scan_out.v \
             BAD_EQUIV_DIR=$(realpath $(BUILD_DIR))/equivalence_final_bad_eco \
             BAD_EQUIV_V=$(BUILD_DIR)/$(DESIGN_NAME)_eco_routed_swapped_gate.v \
             MUTANT_PROOF_DIR=$(BUILD_DIR)/mutant_proofs_eco \
             SIGNOFF_SPEF=build/signoff/$(DESIGN_NAME)_eco/parasitics/slow_1p08V_125C.spef \
             SIGNOFF_FAST_SPEF=build/signoff/$(DESIGN_NAME)_eco/parasitics/fast_1p32V_m40C.spef \
             RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)"

ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))

# The start is 1.2's final database, copied under a name of its own. Its
# constraints stand for the route stage's, which the final stages read.
$(RESULTS_DIR)/6_0_eco_start.odb $(RESULTS_DIR)/6_0_eco_start.sdc $(RESULTS_DIR)/5_route.sdc &: \
    $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc
	@mkdir -p $(RESULTS_DIR)
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS_DIR)/6_0_eco_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS_DIR)/6_0_eco_start.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS_DIR)/5_route.sdc

RESERVED_ECO_INPUTS := $(RESULTS_DIR)/6_0_eco_start.odb $(RESULTS_DIR)/6_0_eco_start.sdc $(ECO_TABLE) \
                       $(BACK_END_SETTINGS) flow/reserved_eco.tcl flow/fastroute.tcl
$(eval $(call input_stamp,reserved_eco,$(RESERVED_ECO_INPUTS),| $(RESULTS_DIR)/6_0_eco_start.odb,$(PNR_VERSION)))

# The patch is wired from the spares and its nets are routed. The final
# report and GDS stages of 1.2 follow unchanged.
$(RESULTS_DIR)/6_1_fill.odb $(RESULTS_DIR)/6_1_fill.sdc &: $(STAMP_DIR)/reserved_eco.inputs
	rm -f $(RESULTS_DIR)/6_1_* $(RESULTS_DIR)/6_final.*
	ECO_PATCH_TABLE=$(ECO_TABLE) $(ORFS_BACK_END) run RUN_SCRIPT=$(CURDIR)/flow/reserved_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_reserved_eco
	@test -f $(RESULTS_DIR)/6_1_fill.odb -a -f $(RESULTS_DIR)/6_1_fill.sdc \
	  || { echo "The ECO wrote no database"; exit 1; }
	@cat $(BUILD_DIR)/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/$(ECO_VARIANT)/reserved_eco.txt

# The spare check must fail on a spare gate wired and left out of the
# ECO's spare table.
BAD_SPARES_REPORT := $(REPORT_DIR)/check_floorplan_spares_bad.txt

.PHONY: check-floorplan-spares-catches
check-floorplan-spares-catches: $(LAYOUT_DEF)
	@test -n "$(CHECK_USED_SPARES)" || { echo "No spare table names the used spares"; exit 1; }
	@if CHECK_DEF=$(LAYOUT_DEF) CHECK_EDITS=tests/cases/unlisted_spare.tcl CHECK_REPORT=$(BAD_SPARES_REPORT) \
	    $(CHECK_RUN) > $(LOG_DIR)/check_floorplan_spares_bad.log 2>&1; then \
	  echo "The floorplan check passed a spare gate that the spare table does not list"; exit 1; \
	fi
	@grep "^FAIL" $(BAD_SPARES_REPORT)
	@for item in "spare outputs .*1 connected and not listed.*spare_c00_r00_nand2_1/Y" \
	    "spare use .*1 not listed: spare_c00_r00_nand2_1"; do \
	  grep -q "^FAIL  $$item" $(BAD_SPARES_REPORT) || { echo "The floorplan check missed: $$item"; exit 1; }; \
	done
	@echo "The floorplan check caught the unlisted spare gate."

own-checks: check-floorplan-spares-catches

endif

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# 1.2 is built to its final database first, in its own variant, and
# then the ECO variant is made from it.
.PHONY: eco eco-handoff eco-signoff
eco: $(ECO_NETLIST)
	$(MAKE) --no-print-directory gds
	$(ECO_MAKE) gds

eco-handoff: eco
	$(ECO_MAKE) handoff

eco-signoff: eco
	$(ECO_MAKE) signoff-level

# Any one target of the ECO variant, such as eco-run-check-models
eco-run-%: eco
	$(ECO_MAKE) $*

# Both releases, each with the sign-off command and the own checks; the
# ECO runs even when 1.2 fails, and the target fails if either does.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Picture of the east end
# ------------------------------------------------------------------

# The last 390 um of the strip, with the used spares and the nets of the
# patch marked. Marking needs the viewer's own window, drawn off screen.
ECO_PICTURE := $(BUILD_DIR)/$(DESIGN_NAME)_eco_east.png

.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.def $(ECO_SPARES) scripts/picture_spares.tcl
	PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_SPARES=$(ECO_SPARES) \
	  PICTURE_AREA="2950 0 3339.36 842.94" PICTURE_FILE=$(ECO_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -gui -no_splash scripts/picture_spares.tcl > $(LOG_DIR)/eco_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/eco_picture.log; exit 1; }
	@test -s $(ECO_PICTURE) || { echo "No picture was written"; exit 1; }

# ------------------------------------------------------------------
# Patched bench on the patched RTL
# ------------------------------------------------------------------

# The lock check runs here too, since the configuration must include the
# locked limits.
.PHONY: eco-function
eco-function: $(ECO_SRC_DIR)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff/eco_function
