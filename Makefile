# ------------------------------------------------------------------
# Makefile
# Build of the Pushkar-TDB block from RTL to placement
# ------------------------------------------------------------------

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

# ------------------------------------------------------------------
# Design and folders
# ------------------------------------------------------------------

DESIGN_NAME := pushkar_tdb
NUM_CORES   := 8

ifeq ($(strip $(FLOW_HOME)),)
  $(error FLOW_HOME must name the flow scripts' folder)
endif
ifeq ($(strip $(PDK_ROOT)),)
  $(error PDK_ROOT must name the folder that holds ihp-sg13g2)
endif

BUILD_DIR   := $(CURDIR)/build/flow
STAMP_DIR   := $(BUILD_DIR)/stamps
LOG_DIR     := $(BUILD_DIR)/logs
REPORT_DIR  := $(BUILD_DIR)/reports
SYNTH_DIR   := $(BUILD_DIR)/synth
FLOW_VARIANT ?= base
RESULTS_DIR := $(BUILD_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/$(FLOW_VARIANT)
PLACED_DEF  := $(BUILD_DIR)/$(DESIGN_NAME)_placed.def
PLACED_V    := $(BUILD_DIR)/$(DESIGN_NAME)_placed.v
EQUIV_V     := $(BUILD_DIR)/$(DESIGN_NAME)_placed_no_scan_out.v

# The file list comes from the design description.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
  RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
FUNC_SDC ?= $(CURDIR)/constraints/func.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS   := RM_IHPSG13_2P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_256x48_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist

# Slow corner, standard cells first since they set the units.
SYNTH_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
SYNTH_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SYNTH_WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

export DESIGN_NAME NUM_CORES RTL_FILES SYNTH_LIBS SYNTH_LEFS SYNTH_WIRE_RC SYNTH_DIR

# The constraints source the sign-off command's own SDC procedures.
export SDC_DIR := /opt/signoff

# Open tools for the picture and the floorplan check
OPENROAD_EXE ?= $(shell command -v openroad)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk BUILD_DIR=$(BUILD_DIR) FUNC_SDC=$(FUNC_SDC)

# ------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only
# when they change, so a stage reruns on new content, never on dates.
define input_stamp
$(STAMP_DIR)/$(1).inputs: FORCE $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo "$(4)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

SYNTH_INPUTS     := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEFS)
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(DESIGN_NAME).v $(FUNC_SDC) flow/config.mk tools/tools.mk \
                    flow/floorplan.tcl flow/macro_place.tcl flow/channels.tcl flow/tracks.tcl flow/fastroute.tcl \
                    flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS     := $(RESULTS_DIR)/2_floorplan.odb $(FUNC_SDC) flow/config.mk tools/tools.mk flow/io.tcl \
                    flow/post_global_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/spare_cells.tcl flow/spare_rules.tcl
CHECK_INPUTS     := $(RESULTS_DIR)/3_3_place_gp.odb $(FUNC_SDC) flow/place_check.tcl tools/tools.mk
PICTURE_INPUTS   := $(PLACED_DEF) scripts/picture.tcl

$(eval $(call input_stamp,synth,$(SYNTH_INPUTS),,$(SYNTH_VERSION)))
$(eval $(call input_stamp,floorplan,$(FLOORPLAN_INPUTS),| $(SYNTH_DIR)/$(DESIGN_NAME).v,$(PNR_VERSION)))
$(eval $(call input_stamp,place,$(PLACE_INPUTS),| $(RESULTS_DIR)/2_floorplan.odb,$(PNR_VERSION)))
$(eval $(call input_stamp,place_check,$(CHECK_INPUTS),| $(RESULTS_DIR)/3_3_place_gp.odb,$(PNR_VERSION)))
$(eval $(call input_stamp,picture,$(PICTURE_INPUTS),| $(PLACED_DEF),$(shell $(OPENROAD_EXE) -version 2>&1)))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(STAMP_DIR)/synth.inputs
	@mkdir -p $(LOG_DIR)
	@test -n "$(strip $(RTL_FILES))" || { echo "No RTL files found"; exit 1; }
	@test -f $(FUNC_SDC) || { echo "No constraints at $(FUNC_SDC)"; exit 1; }
	rm -rf $(SYNTH_DIR)
	SDC_FILE=$(FUNC_SDC) $(SYNTH_CMD) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	$(call SYNTH_REF_CMD,$(SYNTH_DIR)/reference.v) > $(LOG_DIR)/reference.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/reference.log; exit 1; }
	@cat $(SYNTH_DIR)/units.txt

# ------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.inputs
	rm -f $(RESULTS_DIR)/1_* $(RESULTS_DIR)/2_*
	$(ORFS) do-yosys do-1_synth do-floorplan

# ------------------------------------------------------------------
# Global placement and its checks
# ------------------------------------------------------------------

.PHONY: place
place: $(REPORT_DIR)/place_check.pass

$(RESULTS_DIR)/3_3_place_gp.odb: $(STAMP_DIR)/place.inputs
	rm -f $(RESULTS_DIR)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, and writes the
# placed timing at the slow corner.
$(REPORT_DIR)/place_check.pass: $(STAMP_DIR)/place_check.inputs
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	rm -f $@
	ODB_FILE=$(RESULTS_DIR)/3_3_place_gp.odb DEF_FILE=$(PLACED_DEF) FUNC_SDC=$(FUNC_SDC) REPORT_DIR=$(REPORT_DIR) \
	  NETLIST_FILE=$(PLACED_V) EQUIV_NETLIST_FILE=$(EQUIV_V) \
	  SLOW_LIB_FILES="$(SYNTH_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) flow/place_check.tcl > $(LOG_DIR)/place_check.log 2>&1 \
	  || { cat $(REPORT_DIR)/place_check.txt; tail -20 $(LOG_DIR)/place_check.log; exit 1; }
	@cat $(REPORT_DIR)/place_check.txt
	touch $@

$(PLACED_DEF) $(PLACED_V) $(EQUIV_V): $(REPORT_DIR)/place_check.pass

# ------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ------------------------------------------------------------------

# The reference is written with the netlist, from the same sources.
# The checker refuses paths through links, so it runs in the real
# folder behind build/, with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equivalence
comma    := ,
empty    :=
space    := $(empty) $(empty)

# $(1) folder of the job, $(2) netlist to compare with the reference,
# which synthesis wrote with the netlist that the layout started from
EQUIV_JOB = rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/netlist.v \
            && cp -r $(SYNTH_DIR)/stages $(1)/in/stages \
            && cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(1)/in/ \
            && sed 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(SYNTH_LIBS))|' $(EQUIV_TEMPLATE) > $(1)/job.yaml

.PHONY: equivalence
equivalence: $(EQUIV_V)
	$(call EQUIV_JOB,$(EQUIV_DIR),$(EQUIV_V))
	cd $(EQUIV_DIR) && $(call EQUIV_CMD,job.yaml) > $(LOG_DIR)/equivalence.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/equivalence.log; exit 1; }
	@tail -5 $(LOG_DIR)/equivalence.log

# ------------------------------------------------------------------
# Equivalence of the routed netlist and the RTL
# ------------------------------------------------------------------

# The sign-off command's own comparison of the routed netlist with the
# RTL leaves some bits of the lanes' products to random cycles, so the
# routed netlist is proved against the RTL with the placed netlist's job.
FINAL_EQUIV_DIR = $(realpath $(BUILD_DIR))/equivalence_final
FINAL_EQUIV_V   = $(BUILD_DIR)/$(DESIGN_NAME)_routed_no_scan_out.v

$(FINAL_EQUIV_V): $(RESULTS_DIR)/6_final.odb flow/equivalence_netlist.tcl
	@mkdir -p $(LOG_DIR)
	HANDOFF_ODB=$(RESULTS_DIR)/6_final.odb EQUIV_NETLIST_FILE=$@ \
	  $(PNR_CMD) flow/equivalence_netlist.tcl > $(LOG_DIR)/equivalence_netlist.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOG_DIR)/equivalence_netlist.log; exit 1; }

.PHONY: equivalence-final
equivalence-final: $(FINAL_EQUIV_V)
	$(call EQUIV_JOB,$(FINAL_EQUIV_DIR),$(FINAL_EQUIV_V))
	cd $(FINAL_EQUIV_DIR) && $(call EQUIV_CMD,job.yaml) > $(LOG_DIR)/equivalence_final.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/equivalence_final.log; exit 1; }
	@tail -1 $(LOG_DIR)/equivalence_final.log

# A copy of the routed netlist with one nand2 of the scheduler made a nor2
# must be found different. No answer within the job's budget fails too.
BAD_EQUIV_DIR = $(realpath $(BUILD_DIR))/equivalence_final_bad
BAD_EQUIV_V   = $(BUILD_DIR)/$(DESIGN_NAME)_routed_swapped_gate.v

.PHONY: equivalence-final-catches
equivalence-final-catches: $(FINAL_EQUIV_V)
	tclsh tests/cases/swap_gate.tcl $(FINAL_EQUIV_V) $(BAD_EQUIV_V) u_scheduler. sg13g2_nand2_1 sg13g2_nor2_1
	$(call EQUIV_JOB,$(BAD_EQUIV_DIR),$(BAD_EQUIV_V))
	@cd $(BAD_EQUIV_DIR) && $(call EQUIV_CMD,job.yaml) > $(LOG_DIR)/equivalence_final_bad.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne $(EQUIV_DIFFERENT) ]; then \
	    echo "The equivalence check ended with $$status on the changed gate, not with a difference"; \
	    tail -5 $(LOG_DIR)/equivalence_final_bad.log; exit 1; \
	  fi
	@tail -1 $(LOG_DIR)/equivalence_final_bad.log
	@echo "The equivalence check caught the changed gate."

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------

CHECK_LEFS   := $(SYNTH_LEFS) $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
CHECK_RUN     = CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=flow/config.mk \
                $(OPENROAD_EXE) -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_REPORT=$(REPORT_DIR)/check_floorplan.txt $(CHECK_RUN) \
	  > $(LOG_DIR)/check_floorplan.log 2>&1 || { cat $(REPORT_DIR)/check_floorplan.txt; exit 1; }
	@cat $(REPORT_DIR)/check_floorplan.txt

# The case grows the die, moves a bank, a pin and a flop out of line,
# lengthens chain 0, inverts a link of chain 2, mixes the rx and ring
# chains and ends chain 3 on a synchronizer stage, and the check must
# fail on each.
.PHONY: check-floorplan-catches
check-floorplan-catches: $(PLACED_DEF)
	@if CHECK_DEF=$(PLACED_DEF) CHECK_EDITS=tests/cases/bad_floorplan.tcl \
	    CHECK_REPORT=$(REPORT_DIR)/check_floorplan_bad.txt $(CHECK_RUN) > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "The floorplan check passed a layout with a grown die, a turned bank, a stray pin, a plain flop and faulty chains"; exit 1; \
	fi
	@grep FAIL $(REPORT_DIR)/check_floorplan_bad.txt
	@for item in "die " "macro u_bank_2.u_sram" "pins beam_" "scan flops" "scan chain 0 .*over the bound" \
	    "scan chain 3 .*ends on a synchronizer stage" "scan chain 6 .*where rx_clk is due" \
	    "scan chain 7 .*where ring_clk is due" "scan chain 2 .*inverted link" "scan shift cycles" \
	    "spare groups .*incomplete" "spare outputs .*1 connected"; do \
	  grep -q "^FAIL  $$item" $(REPORT_DIR)/check_floorplan_bad.txt \
	    || { echo "The floorplan check missed: $$item"; exit 1; }; \
	done
	@echo "The floorplan check caught the bad case."

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

.PHONY: picture
picture: $(BUILD_DIR)/$(DESIGN_NAME)_placed.png

$(BUILD_DIR)/$(DESIGN_NAME)_placed.png: $(STAMP_DIR)/picture.inputs
	PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -no_splash -exit scripts/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------
# Own simulations
# ------------------------------------------------------------------

# The kit's SRAM models and an own model of the clock gate cell stand
# in for the macros and the kit cell in these runs.
SIM_MODELS     := tb/models/sg13g2_slgcp_1.v \
                  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/verilog/$(cell).v) \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_TOP      := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
CORE_PERIOD_NS := $(shell python3 -c 'import json; print([clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "core_clk"][0])' 2>/dev/null)
SIM_DIR        := $(CURDIR)/build/sim

# Every run at the core period stops when design.json gives none,
# since the bench would fall back to a period of its own.
CORE_PERIOD_KNOWN = test -n "$(CORE_PERIOD_NS)" || { echo "design.json gives no core_clk period"; exit 1; }

# The bench is told the top's lane count, as every run of the design file
# tells it.
RTL_LANES       = $(shell sed -n 's/^ *parameter int LANES = \([0-9][0-9]*\).*/\1/p' rtl/pushkar_tdb.sv)
RTL_LANES_KNOWN = test -n "$(RTL_LANES)" || { echo "No LANES default found in rtl/pushkar_tdb.sv"; exit 1; }

# Four-state run: no control output may be unknown once a reset has
# acted, which the bench checks in every cycle.
.PHONY: four-state
four-state:
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench"; exit 1; }
	@$(CORE_PERIOD_KNOWN)
	@$(RTL_LANES_KNOWN)
	@mkdir -p $(SIM_DIR)
	cd $(SIM_DIR) && $(call SIM_FOUR_STATE_CMD,$(BENCH_TOP),$(addprefix $(CURDIR)/,$(RTL_FILES) $(BENCH_FILES)) \
	  $(abspath $(SIM_MODELS)) +test=resets +lanes=$(RTL_LANES) +period_ns=$(CORE_PERIOD_NS)) > $(SIM_DIR)/four_state.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/four_state.log; exit 1; }
	@tail -1 $(SIM_DIR)/four_state.log | grep -qx "BENCH PASS" || { tail -5 $(SIM_DIR)/four_state.log; exit 1; }
	@echo "Four-state run passed: $(SIM_DIR)/four_state.log"

# A beam_valid that reset leaves unknown must fail the four-state run.
BAD_SIM_DIR := $(SIM_DIR)/unknown_valid
.PHONY: four-state-catches
four-state-catches:
	@$(CORE_PERIOD_KNOWN)
	@$(RTL_LANES_KNOWN)
	@rm -rf $(BAD_SIM_DIR)
	@mkdir -p $(BAD_SIM_DIR)/rtl
	cp $(RTL_FILES) $(BAD_SIM_DIR)/rtl/
	sed -i "0,/beam_valid <= 1'b0;/s//beam_valid <= 1'bx;/" $(BAD_SIM_DIR)/rtl/beam_output.sv
	@grep -q "beam_valid <= 1'bx;" $(BAD_SIM_DIR)/rtl/beam_output.sv || { echo "The bad RTL was not made"; exit 1; }
	-cd $(BAD_SIM_DIR) && $(call SIM_FOUR_STATE_CMD,$(BENCH_TOP),$(addprefix $(BAD_SIM_DIR)/rtl/,$(notdir $(RTL_FILES))) \
	  $(addprefix $(CURDIR)/,$(BENCH_FILES)) $(abspath $(SIM_MODELS)) +test=resets +lanes=$(RTL_LANES) \
	  +period_ns=$(CORE_PERIOD_NS)) > $(BAD_SIM_DIR)/run.log 2>&1
	@! tail -1 $(BAD_SIM_DIR)/run.log | grep -qx "BENCH PASS" || { echo "The four-state run passed an unknown beam_valid"; exit 1; }
	@grep -q "beam_valid x" $(BAD_SIM_DIR)/run.log \
	  || { echo "The four-state run failed, but not on the unknown output"; tail -5 $(BAD_SIM_DIR)/run.log; exit 1; }
	@echo "The four-state run caught the unknown beam_valid."

# Review finding O1 and the full stave rate at the other lane counts, 2
# (release 1.4's) and 3: the same bench against a copy of the RTL whose top
# has that default, so no parameter is overridden. The design file's runs
# cover LANES = 4.
LANES_CHECK := 2 3
.PHONY: lanes-check
lanes-check:
	@$(CORE_PERIOD_KNOWN)
	@set -e; for lanes in $(LANES_CHECK); do \
	  dir=$(SIM_DIR)/lanes_$$lanes; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp $(RTL_FILES) $$dir/rtl/; \
	  sed -i 's/parameter int LANES = [0-9]/parameter int LANES = '$$lanes'/' $$dir/rtl/pushkar_tdb.sv; \
	  grep -q "parameter int LANES = $$lanes" $$dir/rtl/pushkar_tdb.sv || { echo "LANES default not found"; exit 1; }; \
	  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
	    --top-module $(BENCH_TOP) -Mdir $$dir/obj $(addprefix $$dir/rtl/,$(notdir $(RTL_FILES))) $(BENCH_FILES) $(SIM_MODELS) \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  for test in workload swaths full_rate; do \
	    $$dir/obj/V$(BENCH_TOP) +test=$$test +lanes=$$lanes +period_ns=$(CORE_PERIOD_NS) > $$dir/$$test.log 2>&1 || true; \
	    grep -v "^- " $$dir/$$test.log | tail -1 | grep -qx "BENCH PASS" || { echo "LANES $$lanes, $$test failed"; tail -5 $$dir/$$test.log; exit 1; }; \
	    echo "LANES $$lanes, $$test: BENCH PASS"; \
	  done; \
	done

# Drain figure at the RTL's LANES: a monitor bound into the bench reads the
# ports in the workload run and gives, for every two-swath frame, the core
# cycles from its snapshot event to the acceptance of its last word, and
# the least window left before the next event.
DRAIN_DIR := $(SIM_DIR)/drain
.PHONY: drain-figure
drain-figure:
	@$(CORE_PERIOD_KNOWN)
	@$(RTL_LANES_KNOWN)
	rm -rf $(DRAIN_DIR) && mkdir -p $(DRAIN_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(DRAIN_DIR)/obj $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) tests/drain/drain_monitor.sv \
	  > $(DRAIN_DIR)/build.log 2>&1 || { tail -20 $(DRAIN_DIR)/build.log; exit 1; }
	$(DRAIN_DIR)/obj/V$(BENCH_TOP) +test=workload +lanes=$(RTL_LANES) +period_ns=$(CORE_PERIOD_NS) \
	  > $(DRAIN_DIR)/workload.log 2>&1 || true
	@grep -qx "BENCH PASS" $(DRAIN_DIR)/workload.log && ! grep -q "BENCH FAIL" $(DRAIN_DIR)/workload.log \
	  || { echo "The workload run failed"; tail -5 $(DRAIN_DIR)/workload.log; exit 1; }
	@grep "^FIGURE frame_cycles" $(DRAIN_DIR)/workload.log
	@grep "^DRAIN events" $(DRAIN_DIR)/workload.log || { echo "The monitor gave no figure"; exit 1; }

# ------------------------------------------------------------------
# Sign-off checks of the continuous integration
# ------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/pushkar_tdb.toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j 8 --out build/signoff/function

# Constraints and placement rules on the placed layout
.PHONY: early
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The test command of the README
.PHONY: ci
ci:
	$(MAKE) function
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-catches
	$(MAKE) place-check-catches
	$(MAKE) four-state
	$(MAKE) four-state-catches
	$(MAKE) power-sources
	$(MAKE) power-sources-catches

# ------------------------------------------------------------------
# Supply sources of the sign-off configuration
# ------------------------------------------------------------------

# The committed list is generated from the placed layout; this target
# writes it again and fails when the committed copy differs.
COMMITTED_SOURCES ?= signoff/pushkar_tdb.sources.toml
.PHONY: power-sources
power-sources: $(PLACED_DEF)
	tclsh scripts/power_sources.tcl $(PLACED_DEF) $(BUILD_DIR)/pushkar_tdb.sources.toml
	@sed 1,6d $(BUILD_DIR)/pushkar_tdb.sources.toml > $(BUILD_DIR)/sources.new
	@sed 1,6d $(COMMITTED_SOURCES) > $(BUILD_DIR)/sources.old
	@cmp -s $(BUILD_DIR)/sources.new $(BUILD_DIR)/sources.old \
	  || { echo "$(COMMITTED_SOURCES) is out of date: make power-sources-update"; exit 1; }

# A list with one feed point moved must fail the comparison.
.PHONY: power-sources-catches
power-sources-catches: $(PLACED_DEF)
	sed '0,/TopMetal1/s/\(TopMetal1", *\)[0-9.]*/\10.000/' signoff/pushkar_tdb.sources.toml > $(BUILD_DIR)/sources_moved.toml
	@! cmp -s $(BUILD_DIR)/sources_moved.toml signoff/pushkar_tdb.sources.toml || { echo "The bad list was not made"; exit 1; }
	@if $(MAKE) --no-print-directory power-sources COMMITTED_SOURCES=$(BUILD_DIR)/sources_moved.toml > $(BUILD_DIR)/sources_moved.log 2>&1; then \
	  echo "The source comparison passed a moved feed point"; exit 1; \
	fi
	@echo "The source comparison caught the moved feed point."

.PHONY: power-sources-update
power-sources-update: $(PLACED_DEF)
	tclsh scripts/power_sources.tcl $(PLACED_DEF) signoff/pushkar_tdb.sources.toml

# ------------------------------------------------------------------
# Bad input of the placement check
# ------------------------------------------------------------------

# The check must fail on constraints with a query that matches
# nothing; its outputs go to a folder of their own.
BAD_PLACE_DIR := $(BUILD_DIR)/place_check_bad
.PHONY: place-check-catches
place-check-catches: $(REPORT_DIR)/place_check.pass
	@mkdir -p $(BAD_PLACE_DIR)
	@if ODB_FILE=$(RESULTS_DIR)/3_3_place_gp.odb DEF_FILE=$(BAD_PLACE_DIR)/placed.def \
	    FUNC_SDC=$(CURDIR)/tests/cases/unmatched_query.sdc GOOD_SDC=$(FUNC_SDC) REPORT_DIR=$(BAD_PLACE_DIR) \
	    NETLIST_FILE=$(BAD_PLACE_DIR)/placed.v EQUIV_NETLIST_FILE=$(BAD_PLACE_DIR)/placed_no_scan_out.v \
	    SLOW_LIB_FILES="$(SYNTH_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) flow/place_check.tcl > $(BAD_PLACE_DIR)/place_check.log 2>&1; then \
	  echo "The placement check passed constraints with an unmatched query"; exit 1; \
	fi
	@grep -q "no_such_port" $(BAD_PLACE_DIR)/place_check.txt \
	  || { echo "The placement check failed, but not on the unmatched query"; tail -5 $(BAD_PLACE_DIR)/place_check.log; exit 1; }
	@echo "The placement check caught the unmatched query."

# ------------------------------------------------------------------
# Sign-off of the block
# ------------------------------------------------------------------

.PHONY: signoff
signoff: signoff-level

include flow/back_end.mk
include scripts/clock_checks.mk
include scripts/scan_checks.mk
include flow/handoff.mk
include scripts/mutant_proofs.mk
include scripts/bench_period.mk
