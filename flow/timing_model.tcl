# ------------------------------------------------------------------
# timing_model.tcl
# Liberty view of the routed block at one mode and corner
# ------------------------------------------------------------------

# Only this corner's libraries are read, because with several corners
# loaded every view takes the slow corner's clock-to-output delays.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(VIEW_SPEF)

# The constraints have no set_driving_cell, which would count the
# clock port's driver into every arc. A load set there is timed only
# once the parasitics are read again.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The timer's own settings, so that the view times gates as sign-off
# does
source $::env(PNR_VIEW_TIMER_TCL)

report_worst_slack -max
report_worst_slack -min
report_parasitic_annotation

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

set raw $::env(VIEW_LIB).raw
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $raw

set input [open $raw r]
set text  [read $input]
close $input
file delete $raw

# The writer's header comment is dropped, so that the view names no
# tool.
regsub {^/\*[^\n]*\*/\n} $text {} text
set output [open $::env(VIEW_LIB) w]
puts -nonewline $output $text
close $output
