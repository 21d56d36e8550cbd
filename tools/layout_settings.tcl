# ------------------------------------------------------------------
# layout_settings.tcl
# Layout tool's own sizing and effort settings
# ------------------------------------------------------------------

# Setup ends near 0.9 ns on the routed block, so repair gives the slack
# beyond its margin to area. The higher effort rebuilds cones of logic
# and places them again, which cost 3,527 um2 less cell area in run E8.
# The sizing setting is kept in the database, the effort is not, so this
# file is sourced ahead of each repair that should run with it.
set_opt_config -spend_slack 1
set_effort high
