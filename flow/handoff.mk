# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of the routed block and their check
# ------------------------------------------------------------------

ifeq ($(strip $(RESULTS_DIR)),)
  $(error handoff.mk must be included after RESULTS_DIR is set)
endif

# ------------------------------------------------------------------
# Inputs, outputs and corners
# ------------------------------------------------------------------

HANDOFF_DIR    := $(CURDIR)/build/handoff
VIEWS_WORK_DIR := $(CURDIR)/build/views
FINAL_ODB      := $(RESULTS_DIR)/6_final.odb

# The views take the sign-off command's own extraction, run alone into
# a folder of its own, so that they time the block as sign-off does.
EXTRACTION_DIR := build/signoff/handoff

VIEW_MODES   := func shift
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# The kit has no SRAM view at -40 C: the -55 C one stands in.
CORNER_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
CORNER_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)

VIEW_NAMES   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(mode)_$(corner)))
HANDOFF_LEF  := $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_LIBS := $(foreach name,$(VIEW_NAMES),$(HANDOFF_DIR)/$(name).lib)
HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_V    := $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_LVS  := $(HANDOFF_DIR)/$(DESIGN_NAME)_lvs.v
HANDOFF_SDC  := $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_GDS  := $(HANDOFF_DIR)/$(DESIGN_NAME).gds
HANDOFF_SKEW := $(HANDOFF_DIR)/$(DESIGN_NAME)_skew_schedule.txt
MANIFEST     := $(HANDOFF_DIR)/MANIFEST.txt

# ------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------

.PHONY: handoff
handoff: $(MANIFEST)
	@cat $(MANIFEST)

# ------------------------------------------------------------------
# Extraction at the slow and fast corners
# ------------------------------------------------------------------

$(EXTRACTION_DIR)/parasitics/slow_1p08V_125C.spef $(EXTRACTION_DIR)/parasitics/fast_1p32V_m40C.spef &: \
    $(RESULTS_DIR)/6_final.def $(SIGNOFF_CONFIG)
	@mkdir -p $(LOG_DIR)
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(EXTRACTION_DIR) -j $(NUM_CORES) \
	  > $(LOG_DIR)/handoff_extraction.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_extraction.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  test -s $(EXTRACTION_DIR)/parasitics/$$corner.spef || { echo "No extraction at $$corner"; exit 1; }; \
	done

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(EXTRACTION_DIR)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------
# LEF abstract and netlists
# ------------------------------------------------------------------

$(HANDOFF_LEF): $(FINAL_ODB) flow/abstract.tcl
	@mkdir -p $(@D) $(VIEWS_WORK_DIR)
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_LEF=$@ HANDOFF_REPORT=$(VIEWS_WORK_DIR)/abstract.txt \
	  $(PNR_CMD) flow/abstract.tcl > $(VIEWS_WORK_DIR)/abstract.log 2>&1 \
	  || { rm -f $@; cat $(VIEWS_WORK_DIR)/abstract.txt; tail -20 $(VIEWS_WORK_DIR)/abstract.log; exit 1; }
	@cat $(VIEWS_WORK_DIR)/abstract.txt

# An abstract without the pin scan_in[0] and without its Metal3
# blockage must fail the abstract's check on both.
BAD_ABSTRACT_DIR := $(VIEWS_WORK_DIR)/bad_abstract
.PHONY: abstract-catches
abstract-catches: $(FINAL_ODB)
	@rm -rf $(BAD_ABSTRACT_DIR)
	@mkdir -p $(BAD_ABSTRACT_DIR)
	@if HANDOFF_ODB=$(FINAL_ODB) HANDOFF_LEF=$(BAD_ABSTRACT_DIR)/$(DESIGN_NAME).lef \
	    HANDOFF_REPORT=$(BAD_ABSTRACT_DIR)/abstract.txt ABSTRACT_CASE=tests/cases/bad_abstract.tcl \
	    $(PNR_CMD) flow/abstract.tcl > $(BAD_ABSTRACT_DIR)/abstract.log 2>&1; then \
	  echo "The abstract check passed an abstract without a pin and a blocked layer"; exit 1; \
	fi
	@for item in "pins " "obstructions"; do \
	  grep -q "^FAIL  $$item" $(BAD_ABSTRACT_DIR)/abstract.txt 2>/dev/null \
	    || { echo "The abstract check missed: $$item"; tail -5 $(BAD_ABSTRACT_DIR)/abstract.log; exit 1; }; \
	done
	@grep "^FAIL" $(BAD_ABSTRACT_DIR)/abstract.txt
	@echo "The abstract check caught the bad abstract."

$(HANDOFF_V) $(HANDOFF_LVS) &: $(FINAL_ODB) flow/netlists.tcl
	@mkdir -p $(@D) $(VIEWS_WORK_DIR)
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_TIMING_NETLIST=$(HANDOFF_V) HANDOFF_LVS_NETLIST=$(HANDOFF_LVS) \
	  $(PNR_CMD) flow/netlists.tcl > $(VIEWS_WORK_DIR)/netlists.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK_DIR)/netlists.log; exit 1; }

# ------------------------------------------------------------------
# Liberty views, one session for each mode and corner
# ------------------------------------------------------------------

# Constraints of each mode without their drivers
$(VIEWS_WORK_DIR)/%_no_driver.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; exit 1; }

# $(1) mode, $(2) corner
define timing_view
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib: $(FINAL_ODB) $(EXTRACTION_DIR)/parasitics/$(2).spef \
    $(VIEWS_WORK_DIR)/$(1)_no_driver.sdc flow/timing_model.tcl $(PNR_VIEW_TIMER_TCL)
	@mkdir -p $$(@D)
	VIEW_LIBS="$(CORNER_LIBS_$(2))" VIEW_SPEF=$(EXTRACTION_DIR)/parasitics/$(2).spef \
	  VIEW_SDC=$(VIEWS_WORK_DIR)/$(1)_no_driver.sdc VIEW_LIB=$$@ VIEW_NAME=$(DESIGN_NAME)_$(1)_$(2) \
	  HANDOFF_ODB=$(FINAL_ODB) DESIGN_NAME=$(DESIGN_NAME) \
	  $(PNR_CMD) flow/timing_model.tcl > $(VIEWS_WORK_DIR)/$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(VIEWS_WORK_DIR)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# ------------------------------------------------------------------
# Constraints, GDS and skew schedule
# ------------------------------------------------------------------

# Each mode's constraints with the budgets resolved against the routed
# clock tree, so that they read without the sign-off command's
# procedures
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc flow/standalone_sdc.tcl $(HANDOFF_V) $(HANDOFF_SPEF)
	@test -n "$(STA_EXE)" || { echo "No sta found for the stand-alone constraints"; exit 1; }
	@mkdir -p $(@D) $(VIEWS_WORK_DIR)
	DESIGN_NAME=$(DESIGN_NAME) STANDALONE_SOURCE=$< STANDALONE_FILE=$@ STANDALONE_NETLIST=$(HANDOFF_V) \
	  STANDALONE_SLOW_LIBS="$(CORNER_LIBS_slow_1p08V_125C)" STANDALONE_FAST_LIBS="$(CORNER_LIBS_fast_1p32V_m40C)" \
	  STANDALONE_SLOW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef \
	  STANDALONE_FAST_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_fast_1p32V_m40C.spef \
	  $(STA_EXE) -no_splash -exit flow/standalone_sdc.tcl > $(VIEWS_WORK_DIR)/$*_sdc.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_WORK_DIR)/$*_sdc.log; exit 1; }

$(HANDOFF_GDS): $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The schedule is written from the hand-off netlist and slow extraction
$(HANDOFF_SKEW): FINAL_NETLIST    = $(HANDOFF_V)
$(HANDOFF_SKEW): FINAL_SPEF       = $(HANDOFF_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef
$(HANDOFF_SKEW): FINAL_FAST_SPEF  = $(HANDOFF_DIR)/$(DESIGN_NAME)_fast_1p32V_m40C.spef
$(HANDOFF_SKEW): SCHEDULE_FIGURES = $(VIEWS_WORK_DIR)/clock_schedule_fast.txt
$(HANDOFF_SKEW): $(HANDOFF_V) $(HANDOFF_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.spef \
    $(HANDOFF_DIR)/$(DESIGN_NAME)_fast_1p32V_m40C.spef scripts/clock_schedule.tcl
	@test -n "$(STA_EXE)" || { echo "No sta found for the skew schedule"; exit 1; }
	@mkdir -p $(VIEWS_WORK_DIR)
	$(call SCHEDULE_FAST_RUN,$(SCHEDULE_FIGURES)) > $(VIEWS_WORK_DIR)/clock_schedule_fast.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK_DIR)/clock_schedule_fast.log; exit 1; }
	SCHEDULE_FILE=$@ SCHEDULE_REPORT=$(VIEWS_WORK_DIR)/clock_schedule.txt $(SCHEDULE_RUN) \
	  > $(VIEWS_WORK_DIR)/clock_schedule.log 2>&1 \
	  || { rm -f $@; cat $(VIEWS_WORK_DIR)/clock_schedule.txt; tail -20 $(VIEWS_WORK_DIR)/clock_schedule.log; exit 1; }

# ------------------------------------------------------------------
# Spare-cell map
# ------------------------------------------------------------------

SPARE_MAP := $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.txt

.PHONY: spare-map
spare-map: $(SPARE_MAP)

$(SPARE_MAP): $(RESULTS_DIR)/6_final.def scripts/spare_map.tcl
	@test -n "$(OPENROAD_EXE)" || { echo "No openroad found for the spare map"; exit 1; }
	@mkdir -p $(@D) $(VIEWS_WORK_DIR)
	SPARE_MAP_LEFS="$(CHECK_LEFS)" SPARE_MAP_DEF=$(RESULTS_DIR)/6_final.def SPARE_MAP_FILE=$@ \
	  $(OPENROAD_EXE) -no_splash -exit scripts/spare_map.tcl > $(VIEWS_WORK_DIR)/spare_map.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_WORK_DIR)/spare_map.log; exit 1; }

# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------

# File, the stage it comes from, and the commit. A work tree that
# differs from the commit, untracked files included, is marked.
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_V) $(HANDOFF_LVS) \
                 $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_SKEW) $(SPARE_MAP)

ODB_SOURCE := routed database 6_final.odb

$(MANIFEST): $(HANDOFF_FILES)
	@rm -f $@.new
	@commit=$$(git rev-parse HEAD); \
	  if [ -n "$$(git status --porcelain)" ]; then commit="$$commit (modified)"; fi; \
	  printf 'Hand-off views of %s\nCommit %s\n\n' $(DESIGN_NAME) "$$commit" > $@.new
	@row() { printf '%-44s %s\n' "$$1" "$$2" >> $@.new; }; \
	row file source; \
	row $(notdir $(HANDOFF_GDS)) "routed database 6_final.gds"; \
	row $(notdir $(HANDOFF_LEF)) "$(ODB_SOURCE), flow/abstract.tcl"; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  row $(DESIGN_NAME)_$${mode}_$${corner}.lib \
	    "$(ODB_SOURCE), $$corner extraction, constraints/$$mode.sdc without drivers, flow/timing_model.tcl"; \
	done; done; \
	row $(notdir $(HANDOFF_V)) "$(ODB_SOURCE) without fill cells, flow/netlists.tcl"; \
	row $(notdir $(HANDOFF_LVS)) "$(ODB_SOURCE) with every cell and the supplies, flow/netlists.tcl"; \
	for corner in $(VIEW_CORNERS); do \
	  row $(DESIGN_NAME)_$$corner.spef "sign-off parasitics step on 6_final.def, $$corner"; \
	done; \
	for mode in $(VIEW_MODES); do \
	  row $(DESIGN_NAME)_$$mode.sdc "constraints/$$mode.sdc on $(notdir $(HANDOFF_V)) and both extractions, flow/standalone_sdc.tcl"; \
	done; \
	row $(notdir $(HANDOFF_SKEW)) "scripts/clock_schedule.tcl on $(notdir $(HANDOFF_V)) and both extractions"; \
	row $(notdir $(SPARE_MAP)) "6_final.def, scripts/spare_map.tcl"
	@printf '\nsha256\n' >> $@.new
	@cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) >> $@.new
	@mv $@.new $@

# ------------------------------------------------------------------
# Check of the Liberty views against the flat block
# ------------------------------------------------------------------

MODELS_DIR := $(CURDIR)/build/check_models

# $(1) mode, $(2) corner: the flat block's port slack and clock arrivals
define flat_run
$(MODELS_DIR)/$(1)_$(2).flat: $(HANDOFF_V) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef constraints/$(1).sdc \
    scripts/check_models.tcl $(PNR_VIEW_TIMER_TCL)
	@test -n "$(STA_EXE)" || { echo "No sta found for the model check"; exit 1; }
	@mkdir -p $$(@D)
	CHECK_ROLE=flat DESIGN_NAME=$(DESIGN_NAME) CHECK_LIBS="$(CORNER_LIBS_$(2))" CHECK_NETLIST=$(HANDOFF_V) \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef CHECK_SDC=constraints/$(1).sdc CHECK_FLAT=$$@.new \
	  $(STA_EXE) -no_splash -exit scripts/check_models.tcl > $(MODELS_DIR)/$(1)_$(2)_flat.log 2>&1 \
	  || { tail -20 $(MODELS_DIR)/$(1)_$(2)_flat.log; exit 1; }
	CHECK_ROLE=layout_timer DESIGN_NAME=$(DESIGN_NAME) CHECK_LIBS="$(CORNER_LIBS_$(2))" CHECK_NETLIST=$(HANDOFF_V) \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef CHECK_SDC=constraints/$(1).sdc \
	  CHECK_TIMER=$(MODELS_DIR)/$(1)_$(2).layout_timer \
	  $(PNR_CMD) scripts/check_models.tcl > $(MODELS_DIR)/$(1)_$(2)_layout_timer.log 2>&1 \
	  || { tail -20 $(MODELS_DIR)/$(1)_$(2)_layout_timer.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# $(1) mode, $(2) corner, $(3) view, $(4) lift figures to write, $(5)
# log: how far the view's clock-to-output tables lie above the layout
# tool's timer, in the view writer's own session (no drivers, no
# derates)
LIFT_RUN = CHECK_ROLE=lift DESIGN_NAME=$(DESIGN_NAME) CHECK_LIBS="$(CORNER_LIBS_$(2))" CHECK_NETLIST=$(HANDOFF_V) \
           CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef CHECK_SDC=$(VIEWS_WORK_DIR)/$(1)_no_driver.sdc \
           CHECK_MODEL=$(3) CHECK_LIFT=$(4) \
           $(PNR_CMD) scripts/check_models.tcl > $(5) 2>&1

# $(1) mode, $(2) corner
define lift_run
$(MODELS_DIR)/$(1)_$(2).lift: $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib $(HANDOFF_V) \
    $(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef $(VIEWS_WORK_DIR)/$(1)_no_driver.sdc \
    scripts/check_models.tcl $(PNR_VIEW_TIMER_TCL)
	@mkdir -p $$(@D)
	$$(call LIFT_RUN,$(1),$(2),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib,$$@.new,$(MODELS_DIR)/$(1)_$(2)_lift.log) \
	  || { tail -20 $(MODELS_DIR)/$(1)_$(2)_lift.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call lift_run,$(mode),$(corner)))))

# $(1) mode, $(2) corner, $(3) view, $(4) report, $(5) the layout
# timer's figures, if not the flat run's own, $(6) the view's lift
# figures, if not those of the mode's and corner's own view
MODEL_RUN = CHECK_ROLE=model DESIGN_NAME=$(DESIGN_NAME) CHECK_LIBS="$(firstword $(CORNER_LIBS_$(2)))" \
            CHECK_MODEL=$(3) CHECK_TOP=$(4:.txt=_top.v) CHECK_SDC=constraints/$(1).sdc \
            CHECK_FLAT=$(MODELS_DIR)/$(1)_$(2).flat CHECK_REPORT=$(4) \
            CHECK_TIMER=$(or $(5),$(MODELS_DIR)/$(1)_$(2).layout_timer) \
            CHECK_LIFT=$(or $(6),$(MODELS_DIR)/$(1)_$(2).lift) \
            $(STA_EXE) -no_splash -exit scripts/check_models.tcl > $(4:.txt=.log) 2>&1

# A view whose report has no summary line failed to run
define model_check
.PHONY: check-model-$(1)-$(2)
check-model-$(1)-$(2): $(MODELS_DIR)/$(1)_$(2).flat $(MODELS_DIR)/$(1)_$(2).lift \
    $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib
	@rm -f $(MODELS_DIR)/$(1)_$(2).txt
	@$(call MODEL_RUN,$(1),$(2),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib,$(MODELS_DIR)/$(1)_$(2).txt); \
	  status=$$$$?; \
	  grep -q "checks, 0 failed" $(MODELS_DIR)/$(1)_$(2).txt 2>/dev/null || status=1; \
	  grep "^FAIL" $(MODELS_DIR)/$(1)_$(2).txt 2>/dev/null; \
	  echo "$(1) $(2): $$$$(tail -2 $(MODELS_DIR)/$(1)_$(2).txt 2>/dev/null | tr '\n' ' ')"; \
	  if [ $$$$status -ne 0 ]; then tail -5 $(MODELS_DIR)/$(1)_$(2).log; fi; \
	  exit $$$$status
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_check,$(mode),$(corner)))))

.PHONY: check-models
check-models: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),check-model-$(mode)-$(corner)))

# A copy of the functional slow view without the setup arc of
# ping_valid must fail the check at that port and at no other, and a
# copy of the shift slow view without the arc from core_rst_n to
# ping_ready must fail on that path. Both copies keep every
# clock-to-output table, so they take their view's lift figures. With
# the layout timer's setup arrival at beam_valid 0.5 ns later, the good
# functional slow view must fail at that port alone, on the cap of the
# timers' difference, and a copy whose clock arcs at beam_valid are
# 30 ps later must fail there alone, on the cap of the lift.
BAD_MODEL    := $(MODELS_DIR)/bad/$(DESIGN_NAME)_func_slow_1p08V_125C.lib
BAD_STRAIGHT := $(MODELS_DIR)/bad/$(DESIGN_NAME)_shift_slow_1p08V_125C.lib
BAD_TIMER    := $(MODELS_DIR)/bad/func_slow_1p08V_125C.layout_timer
BAD_RAISED   := $(MODELS_DIR)/bad/raised_func_slow_1p08V_125C.lib
.PHONY: check-models-catches
check-models-catches: $(MODELS_DIR)/func_slow_1p08V_125C.flat $(HANDOFF_DIR)/$(DESIGN_NAME)_func_slow_1p08V_125C.lib \
    $(MODELS_DIR)/shift_slow_1p08V_125C.flat $(HANDOFF_DIR)/$(DESIGN_NAME)_shift_slow_1p08V_125C.lib \
    $(MODELS_DIR)/func_slow_1p08V_125C.lift $(MODELS_DIR)/shift_slow_1p08V_125C.lift
	@rm -rf $(dir $(BAD_MODEL))
	@mkdir -p $(dir $(BAD_MODEL))
	tclsh tests/cases/drop_arc.tcl $(HANDOFF_DIR)/$(DESIGN_NAME)_func_slow_1p08V_125C.lib $(BAD_MODEL) ping_valid setup_rising
	@if $(call MODEL_RUN,func,slow_1p08V_125C,$(BAD_MODEL),$(dir $(BAD_MODEL))dropped_arc.txt); then \
	  echo "The model check passed a view without the setup arc of ping_valid"; exit 1; \
	fi
	@grep -q "^FAIL  ping_valid " $(dir $(BAD_MODEL))dropped_arc.txt 2>/dev/null \
	  || { echo "The model check failed, but not on ping_valid"; tail -5 $(dir $(BAD_MODEL))dropped_arc.log; exit 1; }
	@test $$(grep -c "^FAIL" $(dir $(BAD_MODEL))dropped_arc.txt) -eq 1 \
	  || { echo "The model check failed on more than ping_valid"; grep "^FAIL" $(dir $(BAD_MODEL))dropped_arc.txt; exit 1; }
	@grep "^FAIL" $(dir $(BAD_MODEL))dropped_arc.txt
	tclsh tests/cases/drop_arc.tcl $(HANDOFF_DIR)/$(DESIGN_NAME)_shift_slow_1p08V_125C.lib $(BAD_STRAIGHT) \
	  ping_ready combinational
	@if $(call MODEL_RUN,shift,slow_1p08V_125C,$(BAD_STRAIGHT),$(dir $(BAD_MODEL))dropped_straight.txt); then \
	  echo "The model check passed a shift view without the arc from core_rst_n to ping_ready"; exit 1; \
	fi
	@grep -q "^FAIL  core_rst_n to ping_ready " $(dir $(BAD_MODEL))dropped_straight.txt 2>/dev/null \
	  || { echo "The model check failed, but not on core_rst_n to ping_ready"; tail -5 $(dir $(BAD_MODEL))dropped_straight.log; exit 1; }
	@grep "^FAIL" $(dir $(BAD_MODEL))dropped_straight.txt
	tclsh tests/cases/move_timer_figure.tcl $(MODELS_DIR)/func_slow_1p08V_125C.layout_timer $(BAD_TIMER) beam_valid 0 0.5
	@if $(call MODEL_RUN,func,slow_1p08V_125C,$(HANDOFF_DIR)/$(DESIGN_NAME)_func_slow_1p08V_125C.lib,$(dir $(BAD_MODEL))timer_gap.txt,$(BAD_TIMER)); then \
	  echo "The model check passed a timers' difference of 0.5 ns at beam_valid"; exit 1; \
	fi
	@grep -q "^FAIL  beam_valid .*over the cap" $(dir $(BAD_MODEL))timer_gap.txt 2>/dev/null \
	  || { echo "The model check failed, but not on the cap at beam_valid"; tail -5 $(dir $(BAD_MODEL))timer_gap.log; exit 1; }
	@test $$(grep -c "^FAIL" $(dir $(BAD_MODEL))timer_gap.txt) -eq 1 \
	  || { echo "The model check failed on more than beam_valid"; grep "^FAIL" $(dir $(BAD_MODEL))timer_gap.txt; exit 1; }
	@grep "^FAIL" $(dir $(BAD_MODEL))timer_gap.txt
	tclsh tests/cases/raise_arc.tcl $(HANDOFF_DIR)/$(DESIGN_NAME)_func_slow_1p08V_125C.lib $(BAD_RAISED) beam_valid 0.030
	@$(call LIFT_RUN,func,slow_1p08V_125C,$(BAD_RAISED),$(BAD_RAISED:.lib=.lift),$(BAD_RAISED:.lib=_lift.log)) \
	  || { tail -20 $(BAD_RAISED:.lib=_lift.log); exit 1; }
	@if $(call MODEL_RUN,func,slow_1p08V_125C,$(BAD_RAISED),$(dir $(BAD_MODEL))raised.txt,,$(BAD_RAISED:.lib=.lift)); then \
	  echo "The model check passed a view whose clock arcs at beam_valid are 30 ps late"; exit 1; \
	fi
	@grep -q "^FAIL  beam_valid .*over the cap" $(dir $(BAD_MODEL))raised.txt 2>/dev/null \
	  || { echo "The model check failed, but not on the lift's cap at beam_valid"; tail -5 $(dir $(BAD_MODEL))raised.log; exit 1; }
	@test $$(grep -c "^FAIL" $(dir $(BAD_MODEL))raised.txt) -eq 1 \
	  || { echo "The model check failed on more than beam_valid"; grep "^FAIL" $(dir $(BAD_MODEL))raised.txt; exit 1; }
	@grep "^FAIL" $(dir $(BAD_MODEL))raised.txt
	@echo "The model check caught both missing arcs, the timers' difference over the cap and the lift over the cap."

# ------------------------------------------------------------------
# Check of the stand-alone constraints against the project's
# ------------------------------------------------------------------

SDC_CHECK_DIR := $(CURDIR)/build/check_handoff_sdc

# $(1) mode, $(2) corner: port slack of the flat block with the mode's
# own constraints, the mean arrival procedures sourced
define sdc_flat_run
$(SDC_CHECK_DIR)/$(1)_$(2).flat: $(HANDOFF_V) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef constraints/$(1).sdc \
    scripts/check_handoff_sdc.tcl
	@test -n "$(STA_EXE)" || { echo "No sta found for the constraints check"; exit 1; }
	@mkdir -p $$(@D)
	CHECK_ROLE=flat DESIGN_NAME=$(DESIGN_NAME) CHECK_LIBS="$(CORNER_LIBS_$(2))" CHECK_NETLIST=$(HANDOFF_V) \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef CHECK_SDC=constraints/$(1).sdc CHECK_FLAT=$$@.new \
	  $(STA_EXE) -no_splash -exit scripts/check_handoff_sdc.tcl > $(SDC_CHECK_DIR)/$(1)_$(2)_flat.log 2>&1 \
	  || { tail -20 $(SDC_CHECK_DIR)/$(1)_$(2)_flat.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_flat_run,$(mode),$(corner)))))

# $(1) mode, $(2) corner, $(3) constraints, $(4) report. The session
# reads no init file and has no SDC_DIR in its environment, and
# the script refuses every source.
SDC_BARE_RUN = env -u SDC_DIR CHECK_ROLE=bare DESIGN_NAME=$(DESIGN_NAME) CHECK_LIBS="$(CORNER_LIBS_$(2))" \
               CHECK_NETLIST=$(HANDOFF_V) CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef CHECK_SDC=$(3) \
               CHECK_FLAT=$(SDC_CHECK_DIR)/$(1)_$(2).flat CHECK_REPORT=$(4) \
               $(STA_EXE) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(4:.txt=.log) 2>&1

# A report without its summary line failed to run
define sdc_check
.PHONY: check-handoff-sdc-$(1)-$(2)
check-handoff-sdc-$(1)-$(2): $(SDC_CHECK_DIR)/$(1)_$(2).flat $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).sdc
	@rm -f $(SDC_CHECK_DIR)/$(1)_$(2).txt
	@$(call SDC_BARE_RUN,$(1),$(2),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).sdc,$(SDC_CHECK_DIR)/$(1)_$(2).txt); \
	  status=$$$$?; \
	  grep -q "checks, 0 failed" $(SDC_CHECK_DIR)/$(1)_$(2).txt 2>/dev/null || status=1; \
	  grep "^FAIL" $(SDC_CHECK_DIR)/$(1)_$(2).txt 2>/dev/null; \
	  echo "$(1) $(2): $$$$(tail -2 $(SDC_CHECK_DIR)/$(1)_$(2).txt 2>/dev/null | tr '\n' ' ')"; \
	  if [ $$$$status -ne 0 ]; then tail -5 $(SDC_CHECK_DIR)/$(1)_$(2).log; fi; \
	  exit $$$$status
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_check,$(mode),$(corner)))))

.PHONY: check-handoff-sdc
check-handoff-sdc: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),check-handoff-sdc-$(mode)-$(corner)))

# A copy of the functional constraints with the setup budget of
# beam_ready 0.1 ns longer must fail at that port and at no other, and
# a copy that sources the mean arrival procedures again must fail on
# that line, on the call and on the read.
BAD_SDC_DIR := $(SDC_CHECK_DIR)/bad
.PHONY: check-handoff-sdc-catches
check-handoff-sdc-catches: $(SDC_CHECK_DIR)/func_slow_1p08V_125C.flat $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc
	@rm -rf $(BAD_SDC_DIR)
	@mkdir -p $(BAD_SDC_DIR)
	tclsh tests/cases/bad_handoff_sdc.tcl $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc $(BAD_SDC_DIR)/moved_budget.sdc \
	  budget beam_ready 0.1
	@if $(call SDC_BARE_RUN,func,slow_1p08V_125C,$(BAD_SDC_DIR)/moved_budget.sdc,$(BAD_SDC_DIR)/moved_budget.txt); then \
	  echo "The constraints check passed a setup budget of beam_ready 0.1 ns longer"; exit 1; \
	fi
	@grep -q "^FAIL  beam_ready " $(BAD_SDC_DIR)/moved_budget.txt 2>/dev/null \
	  || { echo "The constraints check failed, but not on beam_ready"; tail -5 $(BAD_SDC_DIR)/moved_budget.log; exit 1; }
	@test $$(grep -c "^FAIL" $(BAD_SDC_DIR)/moved_budget.txt) -eq 1 \
	  || { echo "The constraints check failed on more than beam_ready"; grep "^FAIL" $(BAD_SDC_DIR)/moved_budget.txt; exit 1; }
	@grep "^FAIL" $(BAD_SDC_DIR)/moved_budget.txt
	tclsh tests/cases/bad_handoff_sdc.tcl $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc $(BAD_SDC_DIR)/sourced.sdc sourced
	@if $(call SDC_BARE_RUN,func,slow_1p08V_125C,$(BAD_SDC_DIR)/sourced.sdc,$(BAD_SDC_DIR)/sourced.txt); then \
	  echo "The constraints check passed constraints that source the mean arrival procedures"; exit 1; \
	fi
	@for item in "line [0-9]* *not an SDC command: source" "line [0-9]* *not an SDC command: set_input_delay" "read "; do \
	  grep -q "^FAIL  $$item" $(BAD_SDC_DIR)/sourced.txt 2>/dev/null \
	    || { echo "The constraints check missed: $$item"; tail -5 $(BAD_SDC_DIR)/sourced.log; exit 1; }; \
	done
	@grep "^FAIL" $(BAD_SDC_DIR)/sourced.txt
	@echo "The constraints check caught the moved budget and the sourced procedures."
