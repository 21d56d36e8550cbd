# ------------------------------------------------------------------
# pushkar_tdb.toml
# Sign-off configuration of the Pushkar-TDB block
# ------------------------------------------------------------------

include = ["signoff/pushkar_tdb.limits.toml", "signoff/pushkar_tdb.sources.toml",
           "signoff/pushkar_tdb.common.toml"]
design  = "design.json"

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

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ping_data[23]", "ping_data[24]", "ping_data[25]", "ping_data[26]", "ping_data[27]",
          "ping_data[28]", "ping_data[29]", "ping_data[30]", "ping_data[31]"]
reason = "bits 31:23 of a ping request are reserved and ignored, as the interface specification gives the format"
