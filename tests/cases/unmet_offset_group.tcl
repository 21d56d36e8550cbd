# ------------------------------------------------------------------
# unmet_offset_group.tcl
# Offset group that the routed tree was not built for
# ------------------------------------------------------------------

# The bank read clocks scheduled 0.6 ns early, as they would be for
# more read room, on a layout whose tree still clocks them near the
# nominal insertion
lappend offset_groups bank_read {u_bank_*.u_sram/B_CLK} 2.100 "read access room at the slow corner"
