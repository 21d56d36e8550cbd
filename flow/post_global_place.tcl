# ------------------------------------------------------------------
# post_global_place.tcl
# Scan chains and spare gates after global placement
# ------------------------------------------------------------------

source $::env(FLOW_CONFIG_DIR)/scan_stitch.tcl
source $::env(FLOW_CONFIG_DIR)/spare_cells.tcl
