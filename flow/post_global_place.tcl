# ------------------------------------------------------------------
# post_global_place.tcl
# Scan chains, port buffers and spare gates after placement
# ------------------------------------------------------------------

source $::env(FLOW_CONFIG_DIR)/scan_stitch.tcl
source $::env(FLOW_CONFIG_DIR)/port_buffers.tcl
source $::env(FLOW_CONFIG_DIR)/spare_cells.tcl
