# ------------------------------------------------------------------
# post_resize.tcl
# Scan port buffers and shared SRAM ties
# ------------------------------------------------------------------

source $::env(FLOW_CONFIG_DIR)/scan_ports.tcl
source $::env(FLOW_CONFIG_DIR)/tie_share.tcl
