# ------------------------------------------------------------------
# pushkar_tdb.toml
# Sign-off configuration of the Pushkar-TDB block
# ------------------------------------------------------------------

include = ["signoff/pushkar_tdb.limits.toml", "signoff/pushkar_tdb.sources.toml",
           "signoff/pushkar_tdb.common.toml"]
design  = "design.json"

[vars]
func_sdc = "constraints/func.sdc"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/base/1_2_yosys.v"
def   = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/base/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/base/6_final.gds"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make handoff writes these from the routed database before the run
[[rebuilt]]
committed = "views/pushkar_tdb.lef"
built     = "build/handoff/pushkar_tdb.lef"

[[rebuilt]]
committed = "views/pushkar_tdb_*.lib"
built     = "build/handoff/pushkar_tdb_*.lib"
