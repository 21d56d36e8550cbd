# ------------------------------------------------------------------
# tools.mk
# Command lines of synthesis, layout and equivalence
# ------------------------------------------------------------------

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------
# Executables
# ------------------------------------------------------------------

GATESYN_EXE ?= $(shell command -v gatesyn)
PNR_EXE     ?= $(shell command -v laypnr)
EQCHECK_EXE ?= $(shell command -v eqcheck)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The script reads DESIGN_NAME, RTL_FILES, SDC_FILE, SDC_DIR,
# SYNTH_LIBS, SYNTH_LEFS, SYNTH_WIRE_RC, SYNTH_DIR and NUM_CORES
# from the environment.
GATESYN_TCL ?= $(TOOLS_DIR)/synth.tcl
SYNTH_CMD    = $(GATESYN_EXE) $(GATESYN_TCL)

# Reference for the equivalence check: the RTL as one flat module,
# scan outputs taken off since the netlist drives them from the chains.
SYNTH_REF_CMD = $(GATESYN_EXE) ref --top $(DESIGN_NAME) \
                  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
                  --remove-port scan_out --threads $(NUM_CORES) \
                  -o $(1) $(RTL_FILES)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The layout tool takes the stock flow's commands and scripts.
PNR_CMD = $(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit

# Sizing and effort of the layout tool's own, sourced ahead of the
# placement, clock tree and global-route repairs
export PNR_SETTINGS_TCL = $(abspath $(TOOLS_DIR))/layout_settings.tcl

# Timer settings of the layout tool's own, sourced ahead of the Liberty
# views and of the model check's run of the same timer
export PNR_VIEW_TIMER_TCL = $(abspath $(TOOLS_DIR))/view_timer.tcl

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

EQUIV_TEMPLATE ?= $(TOOLS_DIR)/eqcheck/job.yaml
EQUIV_CMD       = $(EQCHECK_EXE) --config $(1)

# Exit status of a proved difference; 0 is a proof of equality, and any
# other status is no answer.
EQUIV_DIFFERENT = 1

# ------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------

# Versions go into the input stamps, so a new tool reruns its steps.
SYNTH_VERSION = $(shell $(GATESYN_EXE) --version 2>&1)
PNR_VERSION   = $(shell $(PNR_EXE) -version 2>&1)

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# Four-state run of the testbench: $(1) top, $(2) sources and
# plusargs. The simulator exits 1 on $error or a failed assertion.
POPPY_EXE         ?= $(shell command -v poppy)
SIM_FOUR_STATE_CMD = $(POPPY_EXE) sim -DFUNCTIONAL --timescale 1ns/1ps --threads 4 --top $(1) $(2)
SIM_VERSION        = $(shell $(POPPY_EXE) --version 2>&1)

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The layout tool's tree builder spends skew on data paths unless its
# own -max_skew bounds it, which left core registers 0.9 ns apart. The
# bound covers the tree's skew and a reserve for routing.
PNR_CTS_ARGS = -max_skew 0.3
