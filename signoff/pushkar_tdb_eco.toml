# ------------------------------------------------------------------
# pushkar_tdb_eco.toml
# Sign-off of release 1.3, the reserved-bit ECO
# ------------------------------------------------------------------

include = ["signoff/pushkar_tdb.limits.toml", "signoff/pushkar_tdb.sources.toml",
           "signoff/pushkar_tdb.common.toml"]
design  = "eco/design.json"

# files.synth is the patched RTL synthesized on its own. The layout is
# 1.2's, wired from its spare gates, so the equivalence check proves the
# patch against that netlist.
[files]
synth = "build/reserved_eco/synth/pushkar_tdb.v"
def   = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/reserved_eco/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/reserved_eco/6_final.gds"

# ------------------------------------------------------------------
# Frozen release 1.2
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change: every cell of 1.2, fill included, stays in its place, and the patch only rewires spare gates that 1.2 placed for it"

# Every cell of 1.2 stays, unresized and in place, so that only the
# metal and via masks change.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The patch's 30 gates drive 30 new nets. It also routes the 9 reserved
# port nets, moves the load of 6 intake nets and takes inputs off tie
# nets. Five times its own nets leaves room for these and for the
# router's neighbours, and no more.
[[goal]]
figure = "nets_rerouted"
max    = 150

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make eco-handoff writes these from the ECO's database before the run
[[rebuilt]]
committed = "views/1.3/pushkar_tdb.lef"
built     = "build/handoff_eco/pushkar_tdb.lef"

[[rebuilt]]
committed = "views/1.3/pushkar_tdb_*.lib"
built     = "build/handoff_eco/pushkar_tdb_*.lib"
