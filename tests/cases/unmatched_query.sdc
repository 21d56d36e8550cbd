# ------------------------------------------------------------------
# unmatched_query.sdc
# Functional constraints plus one query that matches nothing
# ------------------------------------------------------------------

source $::env(GOOD_SDC)

# Deliberate bad input: no port of this name exists
set_input_delay 1.0 -clock core_clk [get_ports no_such_port]
