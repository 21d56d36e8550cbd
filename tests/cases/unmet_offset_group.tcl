# ------------------------------------------------------------------
# unmet_offset_group.tcl
# Offset group scheduled apart from its built branch
# ------------------------------------------------------------------

# The bank read group scheduled 0.2 ns earlier than the branch that the
# tree built for it, as a schedule copied from another layout would be
set index [expr { [lsearch -exact $offset_groups bank_read] + 2 }]
lset offset_groups $index [format %.3f [expr { [lindex $offset_groups $index] - 0.2 }]]
