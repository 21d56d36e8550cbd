# ------------------------------------------------------------------
# modes.tcl
# Shift mode beside the functional one for repair
# ------------------------------------------------------------------

# The session holds the functional constraints in its first mode, and
# naming that mode clears it, so they are read again under the name.
# The shift mode then gets a scene at each corner, and every repair
# that follows meets both modes at both corners.
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(BLOCK_SDC)

read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
puts "Modes: func at slow and fast, shift at shift_slow and shift_fast."
