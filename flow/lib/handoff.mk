# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================

handoff_dir     := $(BUILD)/handoff
handoff_corners := SS TT FF

# Each level's views are written in a folder named after its module, in the
# hand-off folder of its release (handoff_home_LEVEL, build/handoff where
# none is set), and keep the module's name.
handoff_home   = $(or $(handoff_home_$(1)),$(handoff_dir))
handoff_module = $(or $(TOP_$(1)),$(1))
handoff_stem   = $(call handoff_home,$(1))/$(call handoff_module,$(1))/$(call handoff_module,$(1))

# The hand-off sessions run on four threads. THREADS is bound for this one
# command line alone, because a target-specific value would pass down to the
# layout stages behind these targets and change their stamps.
HANDOFF_THREADS ?= 4
handoff_run := $(let THREADS,$(HANDOFF_THREADS),$(PNR_RUN))

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# The top is modelled in func mode from view.sdc, with scan_en free and no
# input drivers as the partition is, and reads the partition's view of the
# same corner.
# Release 1.1: the top's views come from ECO 1's routed database. The
# partition's are those of release 1.0.
handoff_top_dir   := $(BUILD)/dds_top_eco
handoff_top_views := $(handoff_top_dir)/views
handoff_top_sdc   := constraints/dds_top/view.sdc
handoff_top_libs  := $(foreach corner,$(handoff_corners),$(handoff_top_views)/dds_top_$(corner).lib)
handoff_top_spefs := $(foreach corner,$(handoff_corners),$(handoff_top_views)/dds_top_$(corner).spef)
handoff_top_cells := $(foreach corner,$(handoff_corners),$(subst _SS_,_$(corner)_,$(SS_LIBS))) \
                     $(foreach macro,$(MACROS_dds_top),$(LIB_DIR)/$(macro).lib)

handoff_top_env := RUN_DIR=$(handoff_top_dir) VIEW_DIR=$(handoff_top_views) PLATFORM_DIR=$(PLATFORM_DIR) \
                   SDC=$(handoff_top_sdc)

$(handoff_top_views)/views.sha256: FORCE $(handoff_top_dir)/route.odb $(channel_view_libs)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(handoff_run) $(handoff_top_env)' \
	    --files flow/lib/stage.tcl flow/dds_top/views.tcl $(handoff_top_cells) $(channel_view_libs) \
	            $(SDC_FILES_dds_top) $(SDC_HELPER) $(handoff_top_dir)/route.odb $(PLATFORM_DIR)/rcx_patterns.rules

$(handoff_top_views)/dds_top.lef $(handoff_top_libs) $(handoff_top_spefs) &: $(handoff_top_views)/views.sha256
	@mkdir -p $(handoff_top_dir)/logs
	@set -e; for corner in $(handoff_corners); do \
	    log=$(handoff_top_dir)/logs/views_$$corner.log; \
	    echo "views dds_top $$corner: log in $$log"; \
	    $(handoff_top_env) VIEW_CORNER=$$corner CHANNEL_LIB=$(channel_views)/dds_channel_$$corner.lib \
	        $(handoff_run) flow/dds_top/views.tcl > $$log 2>&1 \
	        || { tail -n 30 $$log; echo "views dds_top: FAILED"; exit 1; }; \
	    grep '^views:' $$log; \
	done

.PHONY: views-dds_top
views-dds_top: $(handoff_top_views)/dds_top.lef $(handoff_top_libs)

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------
# The partition's views come from its own flow. Its SPEF of each corner is
# written in the session that writes that corner's Liberty, so the Liberty
# stands for it here. The platform has one set of RC rules, so the three
# SPEF of a level carry the same extraction.
handoff_db_dds_channel    := $(BUILD)/dds_channel/route
handoff_gds_dds_channel   := $(channel_views)/dds_channel.gds
handoff_lef_dds_channel   := $(channel_views)/dds_channel.lef
handoff_views_dds_channel := $(channel_views)
handoff_spef_dds_channel   = $(channel_views)/dds_channel_$(1).lib

handoff_db_dds_top        := $(handoff_top_dir)/route
handoff_gds_dds_top       := $(handoff_top_dir)/final.gds
handoff_lef_dds_top       := $(handoff_top_views)/dds_top.lef
handoff_views_dds_top     := $(handoff_top_views)
handoff_spef_dds_top       = $(handoff_top_views)/dds_top_$(1).spef

# ----------------------------------------------------------------------------
# Timing sessions on the hand-off views
# ----------------------------------------------------------------------------
# The plain SDC and its check are timed on the hand-off's own netlist
# without physical-only cells and its SPEF, at SS, TT and FF in one session.
# The cells are read with the clock gates as sign-off reads them (the SEQ
# copies of the flat timing check), and the top reads the partition's view
# of each corner.
handoff_libs_dds_channel = $(call flat_libs,$(1))
handoff_libs_dds_top     = $(call flat_libs,$(1)) $(call handoff_stem,dds_channel)_$(1).lib

handoff_design_env = HANDOFF_TOP=$(call handoff_module,$(1)) HANDOFF_NETLIST=$(call handoff_stem,$(1))_logic.v \
    $(foreach corner,$(handoff_corners),HANDOFF_LIBS_$(corner)="$(strip $(call handoff_libs_$(1),$(corner)))" \
      HANDOFF_SPEF_$(corner)=$(call handoff_stem,$(1))_$(corner).spef)
handoff_design_files = flow/lib/handoff_design.tcl $(call handoff_stem,$(1))_logic.v \
    $(foreach corner,$(handoff_corners),$(call handoff_libs_$(1),$(corner)) $(call handoff_stem,$(1))_$(corner).spef)

# $(call handoff_slack,LEVEL,SDC,OUT): worst slack of each clock and the
# constraints as the timer holds them, log in OUT/session.log
handoff_slack = rm -rf $(3) && mkdir -p $(3) && \
    $(call handoff_design_env,$(1)) HANDOFF_CHECK_SDC=$(2) HANDOFF_CHECK_OUT=$(3) \
    $(handoff_run) flow/lib/handoff_slack.tcl > $(3)/session.log 2>&1 \
    || { tail -n 20 $(3)/session.log; echo "handoff $(1): timing of $(2) FAILED"; exit 1; }

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The budget helper is not handed off. Each mode's SDC is written out with
# every command as the constraints ran it, the port budgets against the
# register nearest each clock's mean arrival at the three corners. The check
# times the source constraints and the plain SDC in two sessions and fails
# where a worst slack differs by more than 0.1 ps or the timer holds other
# constraints.

# The script names the source folder after the module. A level built under
# a name of its own gets that name written into the head of its plain SDC.
handoff_sdc_source = $(if $(filter-out $(call handoff_module,$(1)),$(1)),\
    @sed -i 's|^\(# Written by .* from constraints/\)$(call handoff_module,$(1))/$(2)\.sdc$$|\1$(1)/$(2).sdc|' $@ \
    && grep -q '^# Written by .* from constraints/$(1)/$(2)\.sdc$$' $@ \
    || { echo "sdc $(1) $(2): the head of $@ does not name constraints/$(1)/$(2).sdc"; rm -f $@; exit 1; })

# $(call handoff_mode,LEVEL,MODE)
define handoff_mode
handoff_sdc_$(1)_$(2)     := $(call handoff_stem,$(1))_$(2).sdc
handoff_check_$(1)_$(2)   := $(call handoff_home,$(1))/checks/$(call handoff_module,$(1))_$(2)
handoff_sdc_log_$(1)_$(2) := $(call handoff_home,$(1))/logs/sdc_$(call handoff_module,$(1))_$(2).log

$$(handoff_sdc_$(1)_$(2)).sha256: FORCE $$(call handoff_design_files,$(1)) $$(flat_gate_libs)
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/stamp.py $$@ --text '$$(PNR_VERSION) $$(handoff_run) $$(call handoff_design_env,$(1))' \
	    --files flow/lib/handoff_sdc.tcl $$(call handoff_design_files,$(1)) $$(SDC_FILES_$(1)) $$(SDC_HELPER)

$$(handoff_sdc_$(1)_$(2)): $$(handoff_sdc_$(1)_$(2)).sha256
	@mkdir -p $(call handoff_home,$(1))/logs
	@echo "sdc $(1) $(2): log in $$(handoff_sdc_log_$(1)_$(2))"
	@$$(call handoff_design_env,$(1)) HANDOFF_SDC=constraints/$(1)/$(2).sdc HANDOFF_PLAIN_SDC=$$@ \
	    $$(handoff_run) flow/lib/handoff_sdc.tcl > $$(handoff_sdc_log_$(1)_$(2)) 2>&1 \
	    || { tail -n 20 $$(handoff_sdc_log_$(1)_$(2)); echo "sdc $(1) $(2): FAILED"; rm -f $$@; exit 1; }
	$$(call handoff_sdc_source,$(1),$(2))
	@grep '^handoff_sdc:' $$(handoff_sdc_log_$(1)_$(2))
	@if grep -nE '[{][*][}]|^[[:space:]]*source[[:space:]]|mean_arrival|mean_clock_arrival|(^|[[:space:]])[$$$$]' $$@; then \
	    echo "sdc $(1) $(2): Tcl expansion, a variable or a sourced file is left in $$@"; rm -f $$@; exit 1; \
	fi

$$(handoff_check_$(1)_$(2))/reference/slack.summary: $$(call handoff_design_files,$(1)) $$(flat_gate_libs) \
        flow/lib/handoff_slack.tcl $$(SDC_FILES_$(1)) $$(SDC_HELPER)
	@echo "sdc $(1) $(2): timing constraints/$(1)/$(2).sdc (log in $$(@D)/session.log)"
	@$$(call handoff_slack,$(1),constraints/$(1)/$(2).sdc,$$(@D))

$$(handoff_check_$(1)_$(2))/plain/slack.summary: $$(handoff_sdc_$(1)_$(2)) flow/lib/handoff_slack.tcl
	@echo "sdc $(1) $(2): timing $$< (log in $$(@D)/session.log)"
	@$$(call handoff_slack,$(1),$$<,$$(@D))

$$(handoff_check_$(1)_$(2))/pass: $$(handoff_check_$(1)_$(2))/reference/slack.summary \
        $$(handoff_check_$(1)_$(2))/plain/slack.summary scripts/compare_handoff_sdc.py
	@rm -f $$@
	@$$(PYTHON) scripts/compare_handoff_sdc.py --name "sdc $(1) $(2)" --tolerance 0.1 \
	    --reference $$(handoff_check_$(1)_$(2))/reference --plain $$(handoff_check_$(1)_$(2))/plain \
	    > $$(handoff_check_$(1)_$(2))/compare.log \
	    || { cat $$(handoff_check_$(1)_$(2))/compare.log; exit 1; }
	@grep -E 'SS +max +all|FF +min +all|constraints held|PASS' $$(handoff_check_$(1)_$(2))/compare.log
	@touch $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Hand-off of one level
# ----------------------------------------------------------------------------
# $(call handoff_level,LEVEL)
define handoff_level
handoff_out_$(1)         := $(call handoff_home,$(1))/$(call handoff_module,$(1))
handoff_files_$(1)       := $$(addprefix $(call handoff_stem,$(1)),.gds .lef .v _logic.v \
                              $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) \
                              $(foreach mode,$(MODES),_$(mode).sdc))
handoff_checks_$(1)      := $(foreach mode,$(MODES),$$(handoff_check_$(1)_$(mode))/pass)
handoff_netlist_log_$(1) := $(call handoff_home,$(1))/logs/netlist_$(call handoff_module,$(1)).log

$(call handoff_stem,$(1)).gds: $$(handoff_gds_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_stem,$(1)).lef: $$(handoff_lef_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_stem,$(1))_%.lib: $$(handoff_views_$(1))/$(call handoff_module,$(1))_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_stem,$(1))_%.spef: $$(call handoff_spef_$(1),%)
	@mkdir -p $$(@D)
	cp $$(handoff_views_$(1))/$(call handoff_module,$(1))_$$*.spef $$@

# Netlists with every cell and without the physical-only ones
$$(handoff_out_$(1))/netlist.sha256: FORCE $$(handoff_db_$(1)).odb
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/stamp.py $$@ --text '$$(PNR_VERSION) $$(handoff_run)' \
	    --files scripts/write_netlist.tcl $$(handoff_db_$(1)).odb

$(call handoff_stem,$(1)).v $(call handoff_stem,$(1))_logic.v &: $$(handoff_out_$(1))/netlist.sha256
	@mkdir -p $(call handoff_home,$(1))/logs
	@echo "netlist $(1): log in $$(handoff_netlist_log_$(1))"
	@STAGE_DB=$$(handoff_db_$(1)).odb STAGE_NETLIST=$(call handoff_stem,$(1)).v \
	    STAGE_LOGIC_NETLIST=$(call handoff_stem,$(1))_logic.v $$(handoff_run) scripts/write_netlist.tcl \
	    > $$(handoff_netlist_log_$(1)) 2>&1 \
	    || { tail -n 20 $$(handoff_netlist_log_$(1)); echo "netlist $(1): FAILED"; exit 1; }
	@grep 'physical-only' $$(handoff_netlist_log_$(1)) | sed 's/^write_netlist/netlist $(1)/'
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# SLVT check
# ----------------------------------------------------------------------------
# Every netlist, DEF and GDS of the release: the synthesized netlists, the
# routed DEFs and the hand-off's netlists and merged GDS, with the cell count
# of each threshold flavour in vt_report.txt
handoff_files := $(foreach level,$(LEVELS),$(handoff_files_$(level)))
handoff_vt    := $(foreach level,$(LEVELS) $(ECO_LEVELS),$($(level)_NETLIST)) \
                 $(foreach level,$(LEVELS),$(handoff_db_$(level)).def) \
                 $(filter %.v %.def %.gds,$(handoff_files))

# $(call handoff_vt_check,FOLDER,FILES)
define handoff_vt_check
$(1)/vt.sha256: FORCE $(2)
	@$$(PYTHON) scripts/stamp.py $$@ --files scripts/check_vt.py $(2)

$(1)/vt.done: $(1)/vt.sha256
	@$$(PYTHON_KLAYOUT) scripts/check_vt.py $(2) | tee $(1)/vt_report.txt
	@touch $$@
endef

$(eval $(call handoff_vt_check,$(handoff_dir),$(handoff_vt)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
handoff_checks := $(foreach level,$(LEVELS),$(handoff_checks_$(level)))

.PHONY: handoff check-handoff-sdc test-handoff-sdc
handoff: $(handoff_files) $(handoff_dir)/vt.done $(handoff_checks)
	@cd $(handoff_dir) && stat -c '%12s  %n' $(patsubst $(handoff_dir)/%,%,$(handoff_files))

check-handoff-sdc: $(handoff_checks)

# A copy of each level's func SDC with its first input budget raised by 1 ps
# must fail the check.

# $(call handoff_test,LEVEL)
define handoff_test
handoff_test_out_$(1) := $(call handoff_home,$(1))/checks/test/$(call handoff_module,$(1))

.PHONY: test-handoff-sdc-$(1)
test-handoff-sdc-$(1): $$(handoff_sdc_$(1)_func) $$(handoff_check_$(1)_func)/reference/slack.summary
	@mkdir -p $(call handoff_home,$(1))/checks/test
	@awk '!done && /^set_input_delay / && match($$$$0, / -max [0-9.]+ /) { \
	         budget = substr($$$$0, RSTART + 6, RLENGTH - 7); \
	         $$$$0 = substr($$$$0, 1, RSTART + 5) (budget + 1) substr($$$$0, RSTART + RLENGTH - 1); done = 1 } \
	     { print } END { exit !done }' $$< > $$(handoff_test_out_$(1))_func.sdc
	@diff $$< $$(handoff_test_out_$(1))_func.sdc | grep '^>' | cut -c1-110 || true
	@echo "test-handoff-sdc $(1): timing $$(handoff_test_out_$(1))_func.sdc"
	@$$(call handoff_slack,$(1),$$(handoff_test_out_$(1))_func.sdc,$$(handoff_test_out_$(1)))
	@if $$(PYTHON) scripts/compare_handoff_sdc.py --name "test $(1)" --tolerance 0.1 \
	        --reference $$(handoff_check_$(1)_func)/reference --plain $$(handoff_test_out_$(1)) \
	        > $$(handoff_test_out_$(1)).log; then \
	    cat $$(handoff_test_out_$(1)).log; echo "test-handoff-sdc $(1): WRONG: the spoiled SDC passed"; exit 1; \
	fi
	@grep -E 'MISMATCH|differ|FAIL' $$(handoff_test_out_$(1)).log
	@echo "test-handoff-sdc $(1): ok: the spoiled SDC fails"
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_test,$(level))))

test-handoff-sdc: $(addprefix test-handoff-sdc-,$(LEVELS))
