# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================

handoff_dir     := $(BUILD)/handoff
handoff_corners := SS TT FF

# The hand-off sessions run on four threads. THREADS is bound for this one
# command line alone, because a target-specific value would pass down to the
# layout stages behind these targets and change their stamps.
HANDOFF_THREADS ?= 4
handoff_run := $(let THREADS,$(HANDOFF_THREADS),$(PNR_RUN))

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# The top is modelled in func mode from a copy of its constraints without
# set_driving_cell, as the partition is, and reads the partition's view of
# the same corner.
handoff_top_dir   := $(BUILD)/dds_top
handoff_top_views := $(handoff_top_dir)/views
handoff_top_sdcs  := $(patsubst constraints/dds_top/%,$(handoff_top_views)/sdc/%,$(SDC_FILES_dds_top))
handoff_top_libs  := $(foreach corner,$(handoff_corners),$(handoff_top_views)/dds_top_$(corner).lib)
handoff_top_spefs := $(foreach corner,$(handoff_corners),$(handoff_top_views)/dds_top_$(corner).spef)
handoff_top_cells := $(foreach corner,$(handoff_corners),$(subst _SS_,_$(corner)_,$(SS_LIBS))) \
                     $(foreach macro,$(MACROS_dds_top),$(LIB_DIR)/$(macro).lib)

handoff_top_env := RUN_DIR=$(handoff_top_dir) VIEW_DIR=$(handoff_top_views) PLATFORM_DIR=$(PLATFORM_DIR) \
                   SDC=$(handoff_top_views)/sdc/func.sdc

$(handoff_top_views)/sdc/%.sdc: constraints/dds_top/%.sdc
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n 'set_driving_cell' $@

$(handoff_top_views)/views.sha256: FORCE $(handoff_top_dir)/route.odb $(channel_view_libs) $(handoff_top_sdcs)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(handoff_run) $(handoff_top_env)' \
	    --files flow/lib/stage.tcl flow/dds_top/views.tcl $(handoff_top_cells) $(channel_view_libs) \
	            $(handoff_top_sdcs) $(SDC_HELPER) $(handoff_top_dir)/route.odb $(PLATFORM_DIR)/rcx_patterns.rules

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
handoff_gds_dds_channel   := $(channel_views)/dds_channel.gds
handoff_lef_dds_channel   := $(channel_views)/dds_channel.lef
handoff_views_dds_channel := $(channel_views)
handoff_spef_dds_channel   = $(channel_views)/dds_channel_$(1).lib

handoff_gds_dds_top       := $(handoff_top_dir)/final.gds
handoff_lef_dds_top       := $(handoff_top_views)/dds_top.lef
handoff_views_dds_top     := $(handoff_top_views)
handoff_spef_dds_top       = $(handoff_top_views)/dds_top_$(1).spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode's SDC with the project's own sourced files written in place.
# The sign-off helper that the budgets use is copied beside it and sourced
# from there: inlined, its early return would end the whole SDC.
handoff_helper := $(notdir $(SDC_HELPER))

# $(call handoff_flatten,SDC,OUT)
handoff_flatten = awk -v helper='$(SDC_HELPER)' -v beside='$(handoff_helper)' ' \
    function emit(file,    line, name, dir) { \
        if ((getline line < file) < 0) { print "handoff: cannot read " file > "/dev/stderr"; exit 1 } \
        do { \
            if (line ~ /^[ \t]*source \[file join \[file dirname \[info script\]\] [A-Za-z0-9_.]+\][ \t]*$$/) { \
                name = line; sub(/^.*\]\] /, "", name); sub(/\][ \t]*$$/, "", name); \
                dir = file; sub(/[^\/]*$$/, "", dir); emit(dir name) \
            } else if (line ~ /^[ \t]*source[ \t]/) { \
                if (index(line, helper) == 0) { print "handoff: unknown source in " file ": " line > "/dev/stderr"; exit 1 } \
                print "source [file join [file dirname [info script]] " beside "]" \
            } else print line \
        } while ((getline line < file) > 0); \
        close(file) \
    } \
    BEGIN { emit(ARGV[1]) }' $(1) > $(2)

# ----------------------------------------------------------------------------
# Hand-off of one level
# ----------------------------------------------------------------------------
# $(call handoff_level,LEVEL)
define handoff_level
handoff_out_$(1)   := $(handoff_dir)/$(1)
handoff_files_$(1) := $$(addprefix $$(handoff_out_$(1))/$(1),.gds .lef .v \
                        $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) \
                        $(foreach mode,$(MODES),_$(mode).sdc)) \
                      $$(handoff_out_$(1))/$(handoff_helper)

$$(handoff_out_$(1))/$(1).gds: $$(handoff_gds_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$$(handoff_out_$(1))/$(1).lef: $$(handoff_lef_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$$(handoff_out_$(1))/$(1)_%.lib: $$(handoff_views_$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$$(handoff_out_$(1))/$(1)_%.spef: $$(call handoff_spef_$(1),%)
	@mkdir -p $$(@D)
	cp $$(handoff_views_$(1))/$(1)_$$*.spef $$@

$$(handoff_out_$(1))/$(1)_%.sdc: constraints/$(1)/%.sdc $$(SDC_FILES_$(1))
	@mkdir -p $$(@D)
	@$$(call handoff_flatten,$$<,$$@)
	@echo "handoff $(1): $$@ from $$< with its sourced constraints inlined"

$$(handoff_out_$(1))/$(handoff_helper): $$(SDC_HELPER)
	@mkdir -p $$(@D)
	cp $$< $$@

# Netlist with every cell, taps and fill included
$$(handoff_out_$(1))/netlist.sha256: FORCE $$(BUILD)/$(1)/route.odb
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/stamp.py $$@ --text '$$(PNR_VERSION) $$(handoff_run)' \
	    --files scripts/write_netlist.tcl $$(BUILD)/$(1)/route.odb

$$(handoff_out_$(1))/$(1).v: $$(handoff_out_$(1))/netlist.sha256
	@mkdir -p $$(handoff_dir)/logs
	@echo "netlist $(1): log in $$(handoff_dir)/logs/netlist_$(1).log"
	@STAGE_DB=$$(BUILD)/$(1)/route.odb STAGE_NETLIST=$$@ $$(handoff_run) scripts/write_netlist.tcl \
	    > $$(handoff_dir)/logs/netlist_$(1).log 2>&1 \
	    || { tail -n 20 $$(handoff_dir)/logs/netlist_$(1).log; echo "netlist $(1): FAILED"; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# SLVT check
# ----------------------------------------------------------------------------
# The hand-off holds no DEF, so its netlists and GDS are checked.
handoff_files := $(foreach level,$(LEVELS),$(handoff_files_$(level)))
handoff_vt    := $(filter %.v %.def %.gds,$(handoff_files))

$(handoff_dir)/vt.sha256: FORCE $(handoff_vt)
	@$(PYTHON) scripts/stamp.py $@ --files scripts/check_vt.py $(handoff_vt)

$(handoff_dir)/vt.done: $(handoff_dir)/vt.sha256
	@$(PYTHON_KLAYOUT) scripts/check_vt.py $(handoff_vt)
	@touch $@

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
.PHONY: handoff
handoff: $(handoff_files) $(handoff_dir)/vt.done
	@cd $(handoff_dir) && stat -c '%12s  %n' $(patsubst $(handoff_dir)/%,%,$(handoff_files))
