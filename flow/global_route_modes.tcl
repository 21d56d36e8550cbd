# ------------------------------------------------------------------
# global_route_modes.tcl
# Both modes ahead of global routing and its repair
# ------------------------------------------------------------------

source $::env(FLOW_CONFIG_DIR)/modes.tcl
