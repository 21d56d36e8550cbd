# ------------------------------------------------------------------
# back_end_config.mk
# Layout flow settings from clock tree to GDS
# ------------------------------------------------------------------

# These settings stand apart from config.mk, so that a change to them
# redoes the stages from the clock tree on and leaves the placement.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# ------------------------------------------------------------------
# Placement repair
# ------------------------------------------------------------------

export POST_RESIZE_TCL = $(FLOW_CONFIG_DIR)/post_resize.tcl

# The tools' own sizing and effort settings, where they have any, go in
# ahead of the placement repair. The clock tree and global-route hooks
# source them again, since the effort is not kept in the database.
export PRE_RESIZE_TCL = $(PNR_SETTINGS_TCL)

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Port budgets follow the built tree, so timing repair runs in the
# tree's own hook once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_CONFIG_DIR)/port_hold.tcl
export POST_CTS_TCL           = $(FLOW_CONFIG_DIR)/cts.tcl

# The flow unsets SDC_FILE before the clock tree step. Repair reads the
# shift constraints too, from the tree on.
export BLOCK_SDC = $(FUNC_SDC)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc

# The library's fanout limit of 8 holds on clock nets too, so leaf
# clusters take 8 sinks at most. Left to the libraries, the tree aimed
# at an 84 ps leaf slew and filled leaves with 3 or 4 registers, and its
# buffers drew 4.8 of release 1.1's 18.2 mW. An aim of 180 ps at the
# slow corner gave 111 ps at the typical one, and 220 ps gave 141 ps,
# 9 ps under sign-off's 150 ps. An aim of 190 ps, about 122 ps at the
# typical corner, keeps the worst clock pin under 130 ps, and 100 um
# clusters fill the leaves. Clock nets keep the default wire rule,
# because timing repair after the tree can stop on nets that carry a
# non-default one (ODB-0445).
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_slew 0.19 \
                  -apply_ndr none $(PNR_CTS_ARGS)

# Root delay chain of each clock, as counts of cells from the tree's
# root to the port. With every delay cell short, each chain leaves its
# clock under the nominal insertion of 2.7 ns at the slow corner, and
# the trim stage below makes up the rest in steps of about 0.08 ns, up
# to 0.3 ns for the rx chain, 0.5 ns for the core chain and 0.6 ns for
# the ring chain. The rx tree's own insertion moved by 0.19 ns between
# runs L20 and L21, with the netlist, and with five short cells the rx
# chain left its clock 0.06 ns over the aim on L21, so it has four.
export CORE_ROOT_CHAIN = 1:sg13g2_buf_2 6:sg13g2_dlygate4sd1_1
export RX_ROOT_CHAIN   = 1:sg13g2_buf_2 4:sg13g2_dlygate4sd1_1
export RING_ROOT_CHAIN = 1:sg13g2_buf_2 8:sg13g2_dlygate4sd1_1

# The routed repair stage trims each root chain to the nominal insertion
# at the slow corner, swapping its delay cells between the short and
# the long one. Its own extraction reads each clock's mean this much
# earlier than sign-off does. The gap moved by up to 30 ps from one
# layout to the next (runs L19 to L22), as much as the trim's own half
# step, so it is measured on the routed trees that it trims, those of
# run L22: the flow's trimmed means 2.593, 2.639 and 2.600 ns against
# sign-off's 2.702, 2.725 and 2.648 ns.
export ROOT_TRIM_NOMINAL_NS = 2.7
export ROOT_TRIM_OFFSETS_NS = core_clk -0.109 rx_clk -0.086 ring_clk -0.048

# Arrival of the bank read clocks (B_CLK) at the slow corner on the
# layout tool's estimates, which the group's delay buffers aim at. On
# run L17, with the group at 2.217 to 2.261 ns, the bank reads kept
# +0.352 ns against a margin of 0.2 ns, so the group may come about
# 0.15 ns later. The schedule is 2.300 ns, 0.4 ns ahead of the nominal
# insertion, which keeps the margin with every arrival at the late
# edge of its 120 ps band. Sign-off read the group 0.06 ns earlier
# than these estimates on L17.
export BANK_READ_CLOCK_NS = 2.36

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Extracted wires read hold some tens of picoseconds worse than the
# estimates, most at the SRAM inputs, which ask up to 1.03 ns of hold.
# Run E4 left 0.061 ns of hold at sign-off with 0.05 here and on the
# routed block, against 0.112 ns and 125 more hold cells with 0.1.
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Extracted slews and loads read up to a few percent over the
# estimates that repair works on.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_CONFIG_DIR)/global_route_modes.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/global_route_check.tcl

# Setup slack below which the block does not go on to detailed routing
export GLOBAL_ROUTE_SETUP_FLOOR_NS = -0.3

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------
# Repair on the routed block
# ------------------------------------------------------------------

# Slack that the routed block must keep on the layout tool's own
# extraction. The sign-off extraction read the worst fast-corner hold
# 0.032 ns and the worst setup 0.011 ns below it on the same layout, so
# these margins leave about 0.02 ns of hold at sign-off at the least.
export ECO_SETUP_MARGIN_NS = 0.05
export ECO_HOLD_MARGIN_NS  = 0.05

# Power recovery on the routed block sizes down cells on paths with
# slack. Sign-off reads about 12% more wire capacitance at the slow
# corner than the layout tool's extraction, and the longest crossbar
# paths carry up to 2 ns of wire delay, so recovery keeps 0.25 ns of
# setup in hand. Slews and loads keep a quarter of their limits, the
# margin that release 1.1's routed repair needed.
export ECO_RECOVER_POWER_PCT    = 100
export ECO_RECOVERY_GUARD_NS    = 0.25
export ECO_RECOVERY_SLEW_MARGIN = 25
export ECO_RECOVERY_CAP_MARGIN  = 25

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
