# ------------------------------------------------------------------
# pushkar_tdb_period.toml
# Bench runs and timing at another core clock period
# ------------------------------------------------------------------

# make bench-period-P writes the design file, a copy of design.json with
# the core clock's period and target changed, so that the bench check
# applies that period to every run. Only the design and bench checks are
# run so. make timing-period-P adds a copy of the functional constraints
# at that period and times the routed block with it.
include = ["signoff/pushkar_tdb.limits.toml", "signoff/pushkar_tdb.sources.toml",
           "signoff/pushkar_tdb.common.toml"]
design  = "$design"

[vars]
design   = "design.json"
func_sdc = "constraints/func.sdc"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/base/1_2_yosys.v"
def   = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/base/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/pushkar_tdb/base/6_final.gds"
