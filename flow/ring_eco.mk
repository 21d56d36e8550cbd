# ------------------------------------------------------------------
# ring_eco.mk
# Release 1.1, the ring time-out, as an ECO on 1.0
# ------------------------------------------------------------------

ECO_VARIANT   := ring_eco
ECO_DIR       := $(CURDIR)/build/ring_eco
ECO_SRC_DIR   := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_CONFIG    := signoff/pushkar_tdb_eco.toml
BASE_RESULTS  := $(BUILD_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base
ECO_RESULTS   := $(BUILD_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
BASE_NETLIST  := $(BUILD_DIR)/synth/$(DESIGN_NAME).v

# The patched copy holds every RTL and bench file, so the same lists
# serve, one folder down.
ECO_RTL_FILES   := $(addprefix build/ring_eco/src/,$(RTL_FILES))
ECO_BENCH_FILES := $(addprefix build/ring_eco/src/,$(BENCH_FILES))

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

$(eval $(call input_stamp,ring_eco_sources,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) eco/design.json,,))

.PHONY: ring-eco-sources
ring-eco-sources: $(ECO_SRC_DIR)/applied

$(ECO_SRC_DIR)/applied: $(STAMP_DIR)/ring_eco_sources.inputs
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

ECO_SYNTH_INPUTS := $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEFS)
$(eval $(call input_stamp,ring_eco_synth,$(ECO_SYNTH_INPUTS),| $(ECO_SRC_DIR)/applied,$(SYNTH_VERSION)))

.PHONY: ring-eco-synth
ring-eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): $(STAMP_DIR)/ring_eco_synth.inputs
	@mkdir -p $(LOG_DIR)
	rm -rf $(ECO_SYNTH_DIR)
	SDC_FILE=$(FUNC_SDC) $(SYNTH_CMD) > $(LOG_DIR)/ring_eco_synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/ring_eco_synth.log; exit 1; }
	$(call SYNTH_REF_CMD,$(ECO_SYNTH_DIR)/reference.v) > $(LOG_DIR)/ring_eco_reference.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/ring_eco_reference.log; exit 1; }
	@grep -E "^(unit|u_ring |total)" $(ECO_SYNTH_DIR)/units.txt

# ------------------------------------------------------------------
# The ECO variant
# ------------------------------------------------------------------

# Folders of the variant's own checks and views, so that both releases
# keep theirs side by side
# The ECO's routed repair works with a quarter of margin on slew and
# load: the new cells are placed by hand, and sign-off reads the slow
# corner's wire capacitance 12% over the extraction rules that the
# repair uses, which left three ring node pins at 1.378 ns against the
# 1.25 ns limit with 1.0's margin of 10%.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) SLEW_MARGIN=25 CAP_MARGIN=25 \
             SIGNOFF_CONFIG=$(ECO_CONFIG) STAMP_DIR=$(BUILD_DIR)/stamps/$(ECO_VARIANT) \
             REPORT_DIR=$(BUILD_DIR)/reports/$(ECO_VARIANT) LOG_DIR=$(BUILD_DIR)/logs/$(ECO_VARIANT) \
             HANDOFF_DIR=$(CURDIR)/build/handoff_eco VIEWS_WORK_DIR=$(CURDIR)/build/views_eco \
             EXTRACTION_DIR=build/signoff/handoff_eco MODELS_DIR=$(CURDIR)/build/check_models_eco \
             SDC_CHECK_DIR=$(CURDIR)/build/check_handoff_sdc_eco \
             SCAN_DIR=$(CURDIR)/build/scan_eco SIM_DIR=$(CURDIR)/build/sim_eco \
             BAD_SCHEDULE_DIR=$(BUILD_DIR)/clock_schedule_bad_eco BAD_HOLD_DIR=$(BUILD_DIR)/hold_buffers_bad_eco \
             SKEW_SCHEDULE=$(BUILD_DIR)/$(DESIGN_NAME)_eco_skew_schedule.txt \
             PLACED_DEF=$(ECO_RESULTS)/6_final.def CHECK_START_DEF=$(BUILD_DIR)/$(DESIGN_NAME)_placed.def \
             SIGNOFF_SPEF=build/signoff/$(DESIGN_NAME)_eco/parasitics/slow_1p08V_125C.spef \
             SIGNOFF_FAST_SPEF=build/signoff/$(DESIGN_NAME)_eco/parasitics/fast_1p32V_m40C.spef \
             RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)"

ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))

# The start is 1.0's routed and repaired database, copied under a name
# of its own.
$(RESULTS_DIR)/5_0_eco_start.odb $(RESULTS_DIR)/5_0_eco_start.sdc &: $(BASE_RESULTS)/6_1_fill.odb \
    $(BASE_RESULTS)/6_1_fill.sdc
	@mkdir -p $(RESULTS_DIR)
	cp $(BASE_RESULTS)/6_1_fill.odb $(RESULTS_DIR)/5_0_eco_start.odb
	cp $(BASE_RESULTS)/6_1_fill.sdc $(RESULTS_DIR)/5_0_eco_start.sdc

RING_ECO_INPUTS := $(RESULTS_DIR)/5_0_eco_start.odb $(ECO_NETLIST) $(BASE_NETLIST) $(BACK_END_SETTINGS) flow/ring_eco.tcl \
                   flow/fastroute.tcl
$(eval $(call input_stamp,ring_eco,$(RING_ECO_INPUTS),| $(RESULTS_DIR)/5_0_eco_start.odb,$(PNR_VERSION)))

# The new ring node goes in, its flops join chain 7 and the ring_clk
# leaves, and the changed nets are routed; the routed repair, fill and
# GDS stages of 1.0 follow unchanged.
# Later stages stay: they run again when the database's content changes.
$(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.sdc &: $(STAMP_DIR)/ring_eco.inputs
	rm -f $(RESULTS_DIR)/5_route.*
	ECO_NETLIST=$(ECO_NETLIST) ECO_BASE_NETLIST=$(BASE_NETLIST) ECO_UNIT=u_ring ECO_SCAN_CHAIN=7 ECO_SCAN_TAIL='u_ring.out_data*' \
	  $(ORFS_BACK_END) run RUN_SCRIPT=$(CURDIR)/flow/ring_eco.tcl RUN_LOG_NAME_STEM=5_3_ring_eco
	@test -f $(RESULTS_DIR)/5_route.odb -a -f $(RESULTS_DIR)/5_route.sdc \
	  || { echo "The ring ECO wrote no database"; exit 1; }
	@cat $(BUILD_DIR)/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/$(ECO_VARIANT)/ring_eco.txt

# Netlist of the final layout for the equivalence check, without fill
# and without the scan outputs
ECO_EQUIV_V := $(RESULTS_DIR)/6_final_no_scan_out.v
$(ECO_EQUIV_V): $(RESULTS_DIR)/6_final.odb flow/equivalence_netlist.tcl
	@mkdir -p $(LOG_DIR)
	HANDOFF_ODB=$(RESULTS_DIR)/6_final.odb EQUIV_NETLIST_FILE=$@ \
	  $(PNR_CMD) flow/equivalence_netlist.tcl > $(LOG_DIR)/ring_eco_netlist.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/ring_eco_netlist.log; exit 1; }

endif

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# 1.0 is built to its repaired routed database first, in its own
# variant, and then the ECO variant is made from it.
.PHONY: ring-eco ring-eco-equivalence ring-eco-signoff ring-eco-handoff
ring-eco: $(ECO_NETLIST)
	$(MAKE) --no-print-directory gds
	$(ECO_MAKE) gds

# The patched RTL's reference and synthesis stages against the final
# netlist of the ECO
ECO_EQUIV_DIR = $(realpath $(ECO_DIR))/equivalence
ring-eco-equivalence: ring-eco
	$(ECO_MAKE) $(ECO_RESULTS)/6_final_no_scan_out.v
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	cp $(ECO_RESULTS)/6_final_no_scan_out.v $(ECO_EQUIV_DIR)/in/placed.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	cp $(ECO_SYNTH_DIR)/reference.v $(ECO_SYNTH_DIR)/reference.v.boxes $(ECO_EQUIV_DIR)/in/
	sed 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(SYNTH_LIBS))|' $(EQUIV_TEMPLATE) > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && $(call EQUIV_CMD,job.yaml) > $(LOG_DIR)/ring_eco_equivalence.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/ring_eco_equivalence.log; exit 1; }
	@tail -5 $(LOG_DIR)/ring_eco_equivalence.log

ring-eco-handoff: ring-eco
	$(ECO_MAKE) handoff

# Sign-off of 1.1: the command on the ECO's configuration, the
# equivalence of the final netlist with the patched RTL, and every
# own check on the ECO layout
ring-eco-signoff: ring-eco $(BUILD_DIR)/$(DESIGN_NAME)_placed.def
	@status=0; \
	$(MAKE) --no-print-directory ring-eco-equivalence || status=1; \
	$(ECO_MAKE) signoff || status=1; \
	exit $$status

# Function checks of 1.1 in continuous integration
.PHONY: ring-eco-function
ring-eco-function: ring-eco-sources
	signoff run $(ECO_CONFIG) --only $(FUNCTION_CHECKS) -j 8 --out build/signoff/function_eco

# The command and the own checks on the ECO layout alone
.PHONY: ring-eco-signoff-run
ring-eco-signoff-run:
	$(ECO_MAKE) signoff

# Picture of the ring node's rows in the ECO layout, the ring tree
# and chain ends at the west end included
.PHONY: ring-eco-picture
ring-eco-picture:
	PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_AREA="0 420 1300 842" \
	  PICTURE_FILE=$(BUILD_DIR)/$(DESIGN_NAME)_eco_west.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -no_splash -exit scripts/picture.tcl > $(LOG_DIR)/ring_eco_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/ring_eco_picture.log; exit 1; }

# The project's own scripts on the ECO layout alone
.PHONY: ring-eco-own-checks
ring-eco-own-checks: $(BUILD_DIR)/$(DESIGN_NAME)_placed.def
	$(ECO_MAKE) -k own-checks FINAL_SPEF=build/signoff/$(DESIGN_NAME)_eco/parasitics/slow_1p08V_125C.spef \
	  FINAL_FAST_SPEF=build/signoff/$(DESIGN_NAME)_eco/parasitics/fast_1p32V_m40C.spef
