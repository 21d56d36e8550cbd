# ------------------------------------------------------------------
# global_route_modes.tcl
# Both modes ahead of global routing and its repair
# ------------------------------------------------------------------

source $::env(FLOW_CONFIG_DIR)/modes.tcl

if { [info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne "" } {
  source $::env(PNR_SETTINGS_TCL)
}
