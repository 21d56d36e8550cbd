# ------------------------------------------------------------------
# bench_period.mk
# Testbench runs and timing at other core clock periods
# ------------------------------------------------------------------

# The sign-off command's design and bench checks run with a copy of
# design.json whose core clock period and target are changed, so every
# bench run gets that period. design.json stays at the release's period.
PERIOD_CONFIG  := signoff/pushkar_tdb_period.toml
PERIOD_DIR     := build/core_period
PERIOD_SWEEP   := 7.000 7.250 7.500 7.750 8.000 8.250 8.500 8.750 9.000
PERIOD_SUMMARY := $(PERIOD_DIR)/sweep.txt

# ------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------

# The copy must differ from design.json in exactly the two lines of the
# core clock's period and target. A period equal to design.json's own
# may leave the copy unchanged, and only that one.
.PRECIOUS: $(PERIOD_DIR)/%/design.json

$(PERIOD_DIR)/%/design.json: design.json
	@$(CORE_PERIOD_KNOWN)
	@[[ "$*" =~ ^[0-9]+(\.[0-9]+)?$$ ]] || { echo "$* is not a period in ns"; exit 1; }
	@mkdir -p $(@D)
	sed '/"port": "core_clk"/,/}/s/"\(period\|target\)_ns": [0-9.]*/"\1_ns": $*/' $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); \
	  core=$$(diff $< $@ | grep -cE '^> +"(period|target)_ns": $(subst .,\.,$*),?$$'); \
	  same=$$(awk 'BEGIN { print ($* == $(CORE_PERIOD_NS)) }'); \
	  if ! { [ $$changed = 2 ] && [ $$core = 2 ]; } && ! { [ $$changed = 0 ] && [ $$same = 1 ]; }; then \
	    echo "The copy of $< for $* ns changes $$changed lines, not the core clock's period and target"; \
	    rm -f $@; exit 1; \
	  fi

# ------------------------------------------------------------------
# One period
# ------------------------------------------------------------------

# tb/ on rtl/ at period P, such as bench-period-7.0
bench-period-%: $(PERIOD_DIR)/%/design.json
	signoff run $(PERIOD_CONFIG) -D design=$< --only design,bench -j 4 --out build/signoff/bench_period_$*

# ------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------

# Every period is run, and the target fails afterwards if any run or
# check failed, or if a period's log shows no passed bench check.
.PHONY: bench-period-sweep
bench-period-sweep: $(addprefix $(PERIOD_DIR)/,$(addsuffix /design.json,$(PERIOD_SWEEP)))
	@rm -f $(PERIOD_SUMMARY)
	@status=0; \
	for period in $(PERIOD_SWEEP); do \
	  log=$(PERIOD_DIR)/$$period/signoff.log; \
	  signoff run $(PERIOD_CONFIG) -D design=$(PERIOD_DIR)/$$period/design.json --only design,bench \
	    -j 4 --out build/signoff/bench_period_$$period > $$log 2>&1 || status=1; \
	  grep -qE '^PASS +bench ' $$log || status=1; \
	  verdict=$$(tail -1 $$log | cut -d' ' -f1-2); \
	  bench=$$(grep -E '^(PASS|FAIL) +bench ' $$log || echo "no bench check"); \
	  printf '%s ns  %-16s %s\n' $$period "$$verdict" "$$bench" | tee -a $(PERIOD_SUMMARY); \
	  grep -E '^ +fail ' $$log | tee -a $(PERIOD_SUMMARY) || true; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Timing of the routed block at another period
# ------------------------------------------------------------------

# The functional constraints with the core period changed, and the
# scan_out budgets of chains 0 to 4 at 40% of it as in the constraints.
# The copy must differ in exactly those two lines.
.PRECIOUS: $(PERIOD_DIR)/%/func.sdc

$(PERIOD_DIR)/%/func.sdc: constraints/func.sdc
	@[[ "$*" =~ ^[0-9]+(\.[0-9]+)?$$ ]] || { echo "$* is not a period in ns"; exit 1; }
	@mkdir -p $(@D)
	budget=$$(awk 'BEGIN { printf "%.3f", 0.40 * $* }'); \
	  sed -e 's/^set core_period [0-9.]*$$/set core_period $*/' \
	      -e "/scan_out\[0\] scan_out\[1\]/s/-max [0-9.]* /-max $$budget /" $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); \
	  same=$$(awk 'BEGIN { print ($* == $(CORE_PERIOD_NS)) }'); \
	  if ! [ $$changed = 2 ] && ! { [ $$changed = 0 ] && [ $$same = 1 ]; }; then \
	    echo "The copy of $< for $* ns changes $$changed lines, not the period and the scan_out budget"; \
	    rm -f $@; exit 1; \
	  fi

# The routed block timed at period P in both modes and at both corners,
# on the sign-off command's own extraction, such as timing-period-8.510.
# The layout is not rebuilt here, so a missing one fails.
timing-period-%: $(PERIOD_DIR)/%/design.json $(PERIOD_DIR)/%/func.sdc
	@test -s $(RESULTS_DIR)/6_final.def || { echo "No routed layout in $(RESULTS_DIR): run make signoff first"; exit 1; }
	signoff run $(PERIOD_CONFIG) -D design=$(PERIOD_DIR)/$*/design.json -D func_sdc=$(PERIOD_DIR)/$*/func.sdc \
	  --only slack -j $(NUM_CORES) --out build/signoff/timing_period_$*
