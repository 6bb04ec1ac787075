# ============================================================================
# checks.mk : flat timing and clock skew across both levels
# ============================================================================

# Checks on the sign-off runs' outputs, kept out of CI
SIGNOFF_SCRIPTS := flat-timing clock-skew

flat_dir := $(BUILD)/flat_timing

# The top's constraints, their func core_clk period and the test's cut period (ps)
flat_sdc_dir     := constraints/dds_top
flat_period      := 909
flat_test_period := 700

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# The sign-off runs' final netlists and SPEF, or, where any of them is
# missing, the routed DEFs extracted here (FLAT_SOURCE=route).
FLAT_CHANNEL_RUN   ?= $(BUILD)/signoff_channel_full
FLAT_TOP_RUN       ?= $(BUILD)/signoff_top_full
flat_corners       := SS TT FF
flat_signoff_files := $(foreach run,$(FLAT_CHANNEL_RUN) $(FLAT_TOP_RUN),\
                        $(run)/layout/final.v $(foreach corner,$(flat_corners),$(run)/parasitics/$(corner).spef))
FLAT_SOURCE        ?= $(if $(filter-out $(wildcard $(flat_signoff_files)),$(flat_signoff_files)),route,signoff)

ifeq ($(FLAT_SOURCE),signoff)
flat_channel_netlist := $(FLAT_CHANNEL_RUN)/layout/final.v
flat_top_netlist     := $(FLAT_TOP_RUN)/layout/final.v
flat_channel_spef     = $(FLAT_CHANNEL_RUN)/parasitics/$(1).spef
flat_top_spef         = $(FLAT_TOP_RUN)/parasitics/$(1).spef
flat_extracted       :=
else
# ASAP7 has one set of RC rules, so one SPEF serves every corner. Sign-off
# sets its own via resistances before it extracts, and this extraction
# keeps those of the rules.
flat_route_dir       := $(flat_dir)/route
flat_channel_netlist := $(flat_route_dir)/dds_channel.v
flat_top_netlist     := $(flat_route_dir)/dds_top.v
flat_channel_spef     = $(flat_route_dir)/dds_channel.spef
flat_top_spef         = $(flat_route_dir)/dds_top.spef
flat_extracted       := $(flat_route_dir)/dds_channel.spef $(flat_route_dir)/dds_top.spef
endif

flat_inputs = $(flat_channel_netlist) $(flat_top_netlist) \
              $(sort $(foreach corner,$(flat_corners),$(call flat_channel_spef,$(corner)) $(call flat_top_spef,$(corner))))

# The route's DEF is read where it stands and never remade from here.
flat_def_dds_channel          := $(BUILD)/dds_channel/route.def
flat_def_dds_top              := $(BUILD)/dds_top/route.def
flat_extract_lefs_dds_channel := $(channel_lefs)
flat_extract_lefs_dds_top     := $(top_lefs)

.PRECIOUS: $(flat_dir)/route/%.sha256 $(flat_dir)/route/%.spef $(flat_dir)/route/%.v

$(flat_dir)/route/%.sha256: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(flat_extract_lefs_$*)' \
	    --files flow/lib/extract_level.tcl $(flat_def_$*) $(flat_extract_lefs_$*) \
	            $(PLATFORM_DIR)/rcx_patterns.rules

$(flat_dir)/route/%.spef $(flat_dir)/route/%.v: $(flat_dir)/route/%.sha256
	@echo "extract $*: $(flat_def_$*) (log in $(@D)/$*.log)"
	@EXTRACT_DEF=$(flat_def_$*) EXTRACT_LEFS="$(flat_extract_lefs_$*)" \
	    EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(@D)/$*.spef EXTRACT_NETLIST=$(@D)/$*.v \
	    $(PNR_RUN) flow/lib/extract_level.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.log; echo "extract $*: FAILED"; exit 1; }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Sign-off reads the clock gates without the 'when' of their output arcs,
# and so do these checks: with it, a gate whose SE is held at 1 in shift
# mode passes no rising edge, and its registers go untimed.
flat_lib_dir := $(flat_dir)/liberty

$(flat_lib_dir)/%.lib: $(LIB_DIR)/%.lib $(PLATFORM_STAMP)
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@! grep -q 'when : "(ENA)' $@

# $(call flat_libs,CORNER): cell Liberty of a corner, then the SRAMs' typical views
flat_libs = $(foreach lib,$(subst _SS_,_$(1)_,$(SS_LIBS)),\
              $(if $(findstring _SEQ_,$(lib)),$(flat_lib_dir)/$(notdir $(lib)),$(lib))) \
            $(foreach macro,$(MACROS_dds_channel) $(MACROS_dds_top),$(LIB_DIR)/$(macro).lib)
flat_gate_libs := $(foreach corner,$(flat_corners),$(filter $(flat_lib_dir)/%,$(call flat_libs,$(corner))))
flat_lefs      := $(TECH_LEF) $(CELL_LEFS) \
                  $(foreach macro,$(MACROS_dds_channel) $(MACROS_dds_top),$(PLATFORM_DIR)/lef/$(macro).lef)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
flat_env = FLAT_LEFS="$(flat_lefs)" PARTITION_MACROS="$(MACROS_dds_channel)" \
           CHANNEL_NETLIST=$(flat_channel_netlist) TOP_NETLIST=$(flat_top_netlist) \
           $(foreach corner,$(flat_corners),FLAT_LIBS_$(corner)="$(strip $(call flat_libs,$(corner)))" \
             CHANNEL_SPEF_$(corner)=$(call flat_channel_spef,$(corner)) TOP_SPEF_$(corner)=$(call flat_top_spef,$(corner)))

# $(call flat_session,SCRIPT,OUT,SDC): one session with the shell's $mode,
# $corner and $check, log in OUT/session.log
flat_session = rm -rf $(2) && mkdir -p $(2) && $(flat_env) FLAT_OUT=$(2) FLAT_SDC=$(3) \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CHECK=$$check $(PNR_RUN) $(1) > $(2)/session.log 2>&1 \
    || { tail -n 20 $(2)/session.log; echo "$(notdir $(1)) $$mode $$corner: FAILED"; exit 1; }

# $(call flat_record,FILE): the inputs with their time and checksum, and the
# runs' reports; a missing input fails, and a run whose report is older than
# its netlist may still be under way
flat_record = for file in $(flat_inputs); do [ -r $$file ] || { echo "missing input $$file"; exit 1; }; done; \
    { echo "source $(FLAT_SOURCE)"; \
      for file in $(flat_inputs) $(FLAT_CHANNEL_RUN)/report.json $(FLAT_TOP_RUN)/report.json; do \
          if [ -e $$file ]; then \
              printf '%s  %s  %s\n' "$$(date -u -r $$file '+%F %T')" "$$(sha256sum $$file | cut -c1-16)" $$file; \
          else printf '%-19s  %-16s  %s\n' absent - $$file; fi; \
      done; \
      $(if $(filter signoff,$(FLAT_SOURCE)),for run in $(FLAT_CHANNEL_RUN) $(FLAT_TOP_RUN); do \
          [ $$run/report.json -nt $$run/layout/final.v ] || echo "note: $$run has no report newer than its netlist"; \
      done;) } > $(1); \
    sed 's/^/inputs: /' $(1)

flat_needs := $(PLATFORM_STAMP) $(flat_gate_libs) $(flat_extracted)

# Thread count of a session
FLAT_THREADS ?= 4

.PHONY: flat-timing clock-skew test-flat-timing test-clock-skew
flat-timing clock-skew test-flat-timing test-clock-skew: THREADS := $(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Setup at SS and hold at FF in both modes, one corner a session
flat_timing_sessions  := func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold
flat_timing_out       := $(flat_dir)/timing
flat_timing_summaries := $(foreach session,$(flat_timing_sessions),\
                           $(flat_timing_out)/$(word 1,$(subst :, ,$(session)))/$(word 2,$(subst :, ,$(session)))/timing.summary)

flat-timing: $(flat_needs)
	@mkdir -p $(flat_timing_out)
	@$(call flat_record,$(flat_timing_out)/inputs.txt)
	@for session in $(flat_timing_sessions); do \
	    IFS=: read -r mode corner check <<< "$$session"; \
	    echo "flat-timing: $$check of $$mode at $$corner (log in $(flat_timing_out)/$$mode/$$corner/session.log)"; \
	    $(call flat_session,flow/lib/flat_timing.tcl,$(flat_timing_out)/$$mode/$$corner,$(flat_sdc_dir)/$$mode.sdc); \
	done
	@$(PYTHON) scripts/check_flat_timing.py $(flat_timing_summaries)

# The core period cut to 700 ps in a copy of the top's SDC must fail setup.
flat_test_timing := $(flat_dir)/test_timing

test-flat-timing: $(flat_needs)
	@rm -rf $(flat_test_timing) && mkdir -p $(flat_test_timing)/sdc
	@cp $(flat_sdc_dir)/*.sdc $(flat_test_timing)/sdc/
	@sed -i 's/? $(flat_period) :/? $(flat_test_period) :/' $(flat_test_timing)/sdc/common.sdc
	@if cmp -s $(flat_sdc_dir)/common.sdc $(flat_test_timing)/sdc/common.sdc; then \
	    echo "test-flat-timing: no core period of $(flat_period) ps in the top's SDC to cut"; exit 1; fi
	@mode=func corner=SS check=setup; \
	    $(call flat_session,flow/lib/flat_timing.tcl,$(flat_test_timing)/func/SS,$(flat_test_timing)/sdc/func.sdc)
	@if $(PYTHON) scripts/check_flat_timing.py $(flat_test_timing)/func/SS/timing.summary; then got=0; else got=$$?; fi; \
	if [ $$got -eq 1 ]; then echo "test-flat-timing: ok, exit 1 with core_clk at $(flat_test_period) ps"; \
	else echo "test-flat-timing: WRONG, exit $$got where 1 was expected"; exit 1; fi

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------
flat_skew_out := $(flat_dir)/skew

clock-skew: $(flat_needs)
	@mkdir -p $(flat_skew_out)
	@$(call flat_record,$(flat_skew_out)/inputs.txt)
	@for corner in $(flat_corners); do \
	    mode=func check=; \
	    echo "clock-skew: $$corner (log in $(flat_skew_out)/$$corner/session.log)"; \
	    $(call flat_session,flow/lib/clock_skew.tcl,$(flat_skew_out)/$$corner,$(flat_sdc_dir)/func.sdc); \
	done
	@$(PYTHON) scripts/check_clock_skew.py $(foreach corner,$(flat_corners),$(flat_skew_out)/$(corner)/skew.summary)

# Ideal latency of 600 ps on one copy's clock port, about 200 ps after the
# copies' mean at TT, must fail the bound.
flat_test_skew := $(flat_dir)/test_skew

test-clock-skew: $(flat_needs)
	@rm -rf $(flat_test_skew) && mkdir -p $(flat_test_skew)/sdc
	@cp $(flat_sdc_dir)/*.sdc $(flat_test_skew)/sdc/
	@echo 'set_clock_latency 600 [get_pins u_channel2/core_clk]' >> $(flat_test_skew)/sdc/func.sdc
	@mode=func corner=TT check=; \
	    $(call flat_session,flow/lib/clock_skew.tcl,$(flat_test_skew)/TT,$(flat_test_skew)/sdc/func.sdc)
	@if $(PYTHON) scripts/check_clock_skew.py $(flat_test_skew)/TT/skew.summary; then got=0; else got=$$?; fi; \
	if [ $$got -eq 1 ]; then echo "test-clock-skew: ok, exit 1 with u_channel2 clocked late"; \
	else echo "test-clock-skew: WRONG, exit $$got where 1 was expected"; exit 1; fi

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Ten worst setup and hold paths of each level, mode and corner on the same
# netlists and parasitics as the flat checks, for the route records
paths_dir      := $(flat_dir)/worst_paths
paths_sessions := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,SS FF,\
                    $(foreach check,setup hold,$(level):$(mode):$(corner):$(check)))))
paths_db_dds_channel        := $(BUILD)/dds_channel/route.odb
paths_db_dds_top            := $(BUILD)/dds_top/route.odb
paths_sdc_dir_dds_channel   := constraints/dds_channel
paths_sdc_dir_dds_top       := constraints/dds_top
paths_views                 := $(channel_views)
paths_libs_dds_channel       = $(call flat_libs,$(1))
paths_libs_dds_top           = $(call flat_libs,$(1)) $(paths_views)/dds_channel_$(1).lib
paths_spef_dds_channel       = $(call flat_channel_spef,$(1))
paths_spef_dds_top           = $(call flat_top_spef,$(1))
paths_needs                 := $(paths_db_dds_channel) $(paths_db_dds_top) \
                               $(foreach corner,SS TT FF,$(paths_views)/dds_channel_$(corner).lib)

.PHONY: worst-paths
worst-paths: $(flat_needs) $(paths_needs)
	@mkdir -p $(paths_dir)
	@$(call flat_record,$(paths_dir)/inputs.txt)
	@$(foreach session,$(paths_sessions),$(call paths_session,$(subst :, ,$(session))))
	@for file in $(paths_dir)/*.tsv; do echo "== $$(basename $$file .tsv)"; column -t -s "$$(printf '\t')" $$file; done \
	    > $(paths_dir)/worst_paths.txt
	@for file in $(paths_dir)/*.groups; do echo "== $$(basename $$file .groups)"; column -t -s "$$(printf '\t')" $$file; done \
	    > $(paths_dir)/groups.txt
	@echo "worst-paths: $(words $(paths_sessions)) sessions in $(paths_dir)/worst_paths.txt"

# $(call paths_session,LEVEL MODE CORNER CHECK)
paths_session = $(call paths_run,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(word 4,$(1)))
define paths_run
echo "worst-paths: $(1) $(2) $(3) $(4)"; \
PATHS_CHECK=$(4) PATHS_THREADS=$(FLAT_THREADS) PATHS_OUT=$(paths_dir)/$(1)_$(2)_$(3)_$(4).tsv \
PATHS_LIBS="$(strip $(call paths_libs_$(1),$(3)))" PATHS_DB=$(paths_db_$(1)) PATHS_SPEF=$(call paths_spef_$(1),$(3)) \
PATHS_SDC=$(paths_sdc_dir_$(1))/$(2).sdc $(PNR_RUN) flow/lib/worst_paths.tcl > $(paths_dir)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
    || { tail -n 20 $(paths_dir)/$(1)_$(2)_$(3)_$(4).log; echo "worst-paths $(1) $(2) $(3) $(4): FAILED"; exit 1; };
endef

# ----------------------------------------------------------------------------
# Slack by class
# ----------------------------------------------------------------------------
# The worst path of each class of the grade's projection in func mode, setup
# at SS and hold at FF, on the netlists and parasitics of the worst-path
# tables, with no loss applied
classes_dir := $(flat_dir)/classes

# $(call classes_run,LEVEL,CORNER,CHECK)
define classes_run
echo "classes: $(1) $(3) at $(2)"; \
PROJECTION_LEVEL=$(1) PROJECTION_CHECK=$(3) PROJECTION_LOSSES=none PROJECTION_OUT=$(classes_dir)/$(1)_$(3).tsv \
PROJECTION_LIBS="$(strip $(call paths_libs_$(1),$(2)))" PROJECTION_DB=$(paths_db_$(1)) \
PROJECTION_SPEF=$(call paths_spef_$(1),$(2)) PROJECTION_SDC=$(paths_sdc_dir_$(1))/func.sdc \
    $(PNR_RUN) scripts/grade_projection.tcl > $(classes_dir)/$(1)_$(3).log 2>&1 \
    || { tail -n 20 $(classes_dir)/$(1)_$(3).log; echo "classes $(1) $(3): FAILED"; exit 1; };
endef

.PHONY: classes
classes: $(flat_needs) $(paths_needs)
	@mkdir -p $(classes_dir)
	@$(foreach level,dds_channel dds_top,$(call classes_run,$(level),SS,setup) $(call classes_run,$(level),FF,hold))
