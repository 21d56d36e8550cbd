# ------------------------------------------------------------------
# view_timer.tcl
# Layout tool's timer settings for the hand-off views
# ------------------------------------------------------------------

# The layout tool times the inputs of a gate that carry one signal as
# switching together, which shortens the gate's early delay. The
# sign-off timer takes them one by one. Left at the default, the fast
# views of release 1.4 gave ping_valid a hold 13.5 ps short of the flat
# block's, from one a22oi whose A1 and B1 both follow ping_valid
# (0.0379 ns against 0.0515 ns), so the views are timed one by one.
set_joint_inputs 0
