# ------------------------------------------------------------------
# bench_period.mk
# Testbench runs at other core clock periods
# ------------------------------------------------------------------

# The sign-off command's design and bench checks run with a copy of the
# design file whose core clock period and target are changed, so every
# bench run gets that period. design.json stays at the release's period.
PERIOD_CONFIG   := signoff/pushkar_tdb_period.toml
PERIOD_DIR      := build/core_period
PERIOD_SWEEP    := 7.000 7.250 7.500 7.750 8.000 8.250 8.500 8.750 9.000
PERIOD_SUMMARY  := $(PERIOD_DIR)/sweep.txt

# ------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------

# $(1) source design file, $(2) period. Exactly the two core clock
# entries must change.
define PERIOD_DESIGN
	@mkdir -p $(@D)
	sed 's/"\(period\|target\)_ns": 8\.51,$$/"\1_ns": $(2),/; s/"\(period\|target\)_ns": 8\.51$$/"\1_ns": $(2)/' $(1) > $@
	@test "$$(diff $(1) $@ | grep -c '^>')" = 2 \
	  || { echo "$(1) does not hold the core clock's period and target at 8.51 ns"; rm -f $@; exit 1; }
endef

.PRECIOUS: $(PERIOD_DIR)/base/%/design.json

$(PERIOD_DIR)/base/%/design.json: design.json
	$(call PERIOD_DESIGN,$<,$*)

# ------------------------------------------------------------------
# One period
# ------------------------------------------------------------------

# tb/ on rtl/, such as bench-period-base-7.692
bench-period-base-%: $(PERIOD_DIR)/base/%/design.json
	signoff run $(PERIOD_CONFIG) -D design=$< --only design,bench -j 4 --out build/signoff/bench_base_$*

# ------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------

# Every period is run, and the target fails afterwards if any run or
# check failed, or if a period's log shows no passed bench check.
.PHONY: bench-period-sweep
bench-period-sweep: $(addprefix $(PERIOD_DIR)/base/,$(addsuffix /design.json,$(PERIOD_SWEEP)))
	@rm -f $(PERIOD_SUMMARY)
	@status=0; \
	for period in $(PERIOD_SWEEP); do \
	  out=build/signoff/bench_base_$$period; \
	  signoff run $(PERIOD_CONFIG) -D design=$(PERIOD_DIR)/base/$$period/design.json --only design,bench \
	    -j 4 --out $$out > $(PERIOD_DIR)/base/$$period/signoff.log 2>&1 || status=1; \
	  grep -qE '^PASS +bench ' $(PERIOD_DIR)/base/$$period/signoff.log || status=1; \
	  verdict=$$(tail -1 $(PERIOD_DIR)/base/$$period/signoff.log | cut -d' ' -f1-2); \
	  bench=$$(grep -E '^(PASS|FAIL) +bench ' $(PERIOD_DIR)/base/$$period/signoff.log || echo "no bench check"); \
	  printf '%s ns  %-16s %s\n' $$period "$$verdict" "$$bench" | tee -a $(PERIOD_SUMMARY); \
	  grep -E '^ +fail ' $(PERIOD_DIR)/base/$$period/signoff.log | tee -a $(PERIOD_SUMMARY) || true; \
	done; \
	exit $$status
