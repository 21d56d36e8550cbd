# ------------------------------------------------------------------
# config.mk
# Layout flow settings of the Pushkar-TDB block
# ------------------------------------------------------------------

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_CONFIG_DIR
PROJECT_DIR     := $(abspath $(FLOW_CONFIG_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

# ------------------------------------------------------------------
# Design and tools
# ------------------------------------------------------------------

export DESIGN_NAME     = pushkar_tdb
export DESIGN_NICKNAME = pushkar_tdb
export PLATFORM        = ihp-sg13g2
export OPENROAD_EXE    = $(PNR_EXE)
export NUM_CORES       = 8

BUILD_DIR ?= $(PROJECT_DIR)/build/flow
FUNC_SDC  ?= $(PROJECT_DIR)/constraints/func.sdc

export WORK_HOME           = $(BUILD_DIR)/orfs
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(FUNC_SDC)

# The platform would add the pad ring's views wherever FOOTPRINT_TCL
# is set, and this block has no pads.
export LOAD_ADDITIONAL_FILES = 0

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

# The kit characterises its SRAMs' fast view at -55 C, and that view
# stands in for the macros at the fast corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline of the four-lane derivative: the 4:1 strip at 52% starting
# utilization of its first netlist, on the cells' track grid. The
# specification derives it; a later netlist keeps it.
export DIE_AREA  = 0 0 3500.16 884.52
export CORE_AREA = 7.68 7.56 3492.48 876.96

export PRE_FLOORPLAN_TCL    = $(FLOW_CONFIG_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_CONFIG_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_CONFIG_DIR)/channels.tcl
export MAKE_TRACKS          = $(FLOW_CONFIG_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_CONFIG_DIR)/fastroute.tcl

# Keep-out round each SRAM for its pin access and supply straps, set
# on the macros and read by the flow's row cutting alike.
export MACRO_PLACE_HALO = 8 8

# Synthesis leaves buffer trees for fan-out that placement builds anew.
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# ------------------------------------------------------------------
# Scan and power grid
# ------------------------------------------------------------------

export PRE_PDN_TCL = $(FLOW_CONFIG_DIR)/scan_replace.tcl
export PDN_TCL     = $(FLOW_CONFIG_DIR)/pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(FLOW_CONFIG_DIR)/io.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer's own buffering stays virtual. It kept 5,495 buffers in
# release 1.1, sized under ideal clocks on placement estimates, and the
# placement repair and the clock tree step's repair buffer what the
# fan-out limit and the timing need.
export GPL_KEEP_OVERFLOW = 0
export SKIP_REPORT_METRICS    = 1

# Chains are stitched by place once the cells have one, and the spare
# gates go into the least crowded room of each tile.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_CONFIG_DIR)/post_global_place.tcl
