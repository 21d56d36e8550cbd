# ------------------------------------------------------------------
# back_end.mk
# Clock tree, routing, GDS and sign-off of the block
# ------------------------------------------------------------------

BACK_END_CONFIG := $(CURDIR)/flow/back_end_config.mk
SHIFT_SDC       ?= $(CURDIR)/constraints/shift.sdc
SIGNOFF_CONFIG  ?= signoff/pushkar_tdb.toml

ORFS_BACK_END = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(BACK_END_CONFIG) BUILD_DIR=$(BUILD_DIR) FUNC_SDC=$(FUNC_SDC)

# ------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------

BACK_END_SETTINGS := flow/config.mk flow/back_end_config.mk tools/tools.mk $(PNR_SETTINGS_TCL)

CTS_INPUTS   := $(RESULTS_DIR)/3_3_place_gp.odb $(FUNC_SDC) $(SHIFT_SDC) $(BACK_END_SETTINGS) \
                flow/post_resize.tcl flow/scan_ports.tcl flow/tie_share.tcl flow/port_hold.tcl flow/cts.tcl flow/modes.tcl
GRT_INPUTS   := $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.sdc $(FUNC_SDC) $(SHIFT_SDC) $(BACK_END_SETTINGS) \
                flow/fastroute.tcl flow/modes.tcl flow/global_route_modes.tcl flow/global_route_check.tcl
ROUTE_INPUTS := $(RESULTS_DIR)/5_1_grt.odb $(RESULTS_DIR)/5_1_grt.sdc $(BACK_END_SETTINGS)
ECO_INPUTS   := $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.sdc $(FUNC_SDC) $(SHIFT_SDC) $(BACK_END_SETTINGS) \
                flow/eco.tcl flow/modes.tcl flow/fastroute.tcl
GDS_INPUTS   := $(RESULTS_DIR)/6_1_fill.odb $(RESULTS_DIR)/6_1_fill.sdc $(BACK_END_SETTINGS)

$(eval $(call input_stamp,cts,$(CTS_INPUTS),| $(RESULTS_DIR)/3_3_place_gp.odb,$(PNR_VERSION)))
$(eval $(call input_stamp,grt,$(GRT_INPUTS),| $(RESULTS_DIR)/4_cts.odb,$(PNR_VERSION)))
$(eval $(call input_stamp,route,$(ROUTE_INPUTS),| $(RESULTS_DIR)/5_1_grt.odb,$(PNR_VERSION)))
$(eval $(call input_stamp,eco,$(ECO_INPUTS),| $(RESULTS_DIR)/5_route.odb,$(PNR_VERSION)))
$(eval $(call input_stamp,gds,$(GDS_INPUTS),| $(RESULTS_DIR)/6_1_fill.odb,$(PNR_VERSION)))

# ------------------------------------------------------------------
# Detailed placement and clock tree
# ------------------------------------------------------------------

.PHONY: cts
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.sdc &: $(STAMP_DIR)/cts.inputs
	rm -f $(RESULTS_DIR)/3_4_* $(RESULTS_DIR)/3_5_* $(RESULTS_DIR)/3_place.* $(RESULTS_DIR)/4_* \
	  $(RESULTS_DIR)/5_* $(RESULTS_DIR)/6_*
	$(ORFS_BACK_END) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts

# ------------------------------------------------------------------
# Global routing, judged before detailed routing
# ------------------------------------------------------------------

.PHONY: grt
grt: $(RESULTS_DIR)/5_1_grt.odb

$(RESULTS_DIR)/5_1_grt.odb $(RESULTS_DIR)/5_1_grt.sdc &: $(STAMP_DIR)/grt.inputs
	rm -f $(RESULTS_DIR)/5_* $(RESULTS_DIR)/6_*
	$(ORFS_BACK_END) do-5_1_grt

# ------------------------------------------------------------------
# Detailed routing, antenna repair and fill cells
# ------------------------------------------------------------------

.PHONY: route
route: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.sdc &: $(STAMP_DIR)/route.inputs
	rm -f $(RESULTS_DIR)/5_2_* $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.* $(RESULTS_DIR)/6_*
	$(ORFS_BACK_END) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------
# Repair on the routed block
# ------------------------------------------------------------------

# Setup, hold, slew and capacitance in both modes at both corners on
# extracted wires, then an incremental route and fill. The stage always
# runs, and its log says so when it finds nothing to repair.
.PHONY: eco
eco: $(RESULTS_DIR)/6_1_fill.odb

$(RESULTS_DIR)/6_1_fill.odb $(RESULTS_DIR)/6_1_fill.sdc &: $(STAMP_DIR)/eco.inputs
	rm -f $(RESULTS_DIR)/6_*
	$(ORFS_BACK_END) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -f $(RESULTS_DIR)/6_1_fill.odb -a -f $(RESULTS_DIR)/6_1_fill.sdc \
	  || { echo "The repair of the routed block wrote no database"; exit 1; }
	@cat $(BUILD_DIR)/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base/eco.txt

# ------------------------------------------------------------------
# Final database, DEF, netlist and GDS
# ------------------------------------------------------------------

# Sign-off reads the DEF, because the open tools cannot read the
# layout's own database.
.PHONY: gds
gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.odb &: \
    $(STAMP_DIR)/gds.inputs
	rm -f $(RESULTS_DIR)/6_final.* $(RESULTS_DIR)/6_1_merged.gds
	$(ORFS_BACK_END) do-6_final.sdc do-6_report do-gds

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The command first, then the project's own scripts, each of which runs
# even when an earlier one fails; the target fails if any of them does.
# The skew schedule reads the sign-off command's slow-corner extraction.
SIGNOFF_SPEF      := build/signoff/$(DESIGN_NAME)/parasitics/slow_1p08V_125C.spef
SIGNOFF_FAST_SPEF := build/signoff/$(DESIGN_NAME)/parasitics/fast_1p32V_m40C.spef
OWN_CHECKS   := scan-shift scan-shift-catches clock-schedule clock-schedule-catches \
                hold-buffers hold-buffers-catches four-state four-state-catches lanes-check \
                check-floorplan check-floorplan-catches power-sources power-sources-catches \
                check-models check-models-catches abstract-catches \
                check-handoff-sdc check-handoff-sdc-catches \
                cell-counts cell-counts-catches pin-buffers pin-buffers-catches \
                equivalence-final equivalence-final-catches mutant-proofs mutant-proofs-catches

# The hand-off views are built first, since the command compares the
# committed ones with them. SIGNOFF_FLAGS may add --record, after a
# change that moves the recorded figures.
.PHONY: signoff-level own-checks
signoff-level: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def
	$(MAKE) --no-print-directory handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k own-checks FINAL_SPEF=$(SIGNOFF_SPEF) FINAL_FAST_SPEF=$(SIGNOFF_FAST_SPEF) \
	  || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# ------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------

# Worst setup slack of each core path class, on the placed database
# (placement estimates, ideal clocks) or on the routed netlist with the
# sign-off command's slow-corner extraction
PATHS_RUN = PATHS_LIB_FILES="$(SYNTH_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) \
            PATHS_SDC=$(FUNC_SDC)

.PHONY: path-classes path-classes-final
path-classes: $(RESULTS_DIR)/3_3_place_gp.odb
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	$(PATHS_RUN) PATHS_ODB=$(RESULTS_DIR)/3_3_place_gp.odb PATHS_REPORT=$(REPORT_DIR)/path_classes_placed.txt \
	  $(PNR_CMD) scripts/path_classes.tcl > $(LOG_DIR)/path_classes_placed.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/path_classes_placed.log; exit 1; }
	@cat $(REPORT_DIR)/path_classes_placed.txt

path-classes-final: $(RESULTS_DIR)/6_final.v $(SIGNOFF_SPEF)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	$(PATHS_RUN) PATHS_NETLIST=$(RESULTS_DIR)/6_final.v PATHS_SPEF=$(SIGNOFF_SPEF) \
	  PATHS_REPORT=$(REPORT_DIR)/path_classes_routed.txt \
	  $(STA_EXE) -no_splash -exit scripts/path_classes.tcl > $(LOG_DIR)/path_classes_routed.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/path_classes_routed.log; exit 1; }
	@cat $(REPORT_DIR)/path_classes_routed.txt

# ------------------------------------------------------------------
# Picture of the final layout
# ------------------------------------------------------------------

.PHONY: picture-final
picture-final: $(RESULTS_DIR)/6_final.def
	PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_FILE=$(BUILD_DIR)/$(DESIGN_NAME)_final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_splash -exit scripts/picture.tcl > $(LOG_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture_final.log; exit 1; }
