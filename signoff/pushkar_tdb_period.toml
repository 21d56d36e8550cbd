# ------------------------------------------------------------------
# pushkar_tdb_period.toml
# Bench runs at another core clock period
# ------------------------------------------------------------------

# make bench-period-P writes the design file, a copy of design.json with
# the core clock's period and target changed, so that the bench check
# applies that period to every run. Only the design and bench checks are
# run with this configuration.
include = ["signoff/pushkar_tdb.limits.toml", "signoff/pushkar_tdb.sources.toml",
           "signoff/pushkar_tdb.common.toml"]
design  = "$design"

[vars]
design = "design.json"
