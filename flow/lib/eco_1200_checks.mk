# ============================================================================
# eco_1200_checks.mk : own checks of the grade top after ECO 2
# ============================================================================

# The ECO's database is read where it stands and never remade from here, as
# the grade's layouts are in grade_checks.mk. The scan shift, unknown-output
# and equivalence checks of dds_top_1200_eco are the generic ones of tools/,
# and the spare checks are in eco_1200_spares.mk.

# ----------------------------------------------------------------------------
# SLVT checks
# ----------------------------------------------------------------------------
# The synthesized reference netlist, and the ECO's routed DEF and merged GDS
eco2_vt_layouts := $(eco2_dir)/route.def $(eco2_dir)/final.gds

.PHONY: vt-dds_top_1200_eco vt-layout-1200-eco
vt-dds_top_1200_eco: $(dds_top_1200_eco_NETLIST)
	$(PYTHON_KLAYOUT) scripts/check_vt.py $<

vt-layout-1200-eco:
	$(PYTHON_KLAYOUT) scripts/check_vt.py $(eco2_vt_layouts)

# ----------------------------------------------------------------------------
# Flat timing, clock skew and worst paths
# ----------------------------------------------------------------------------
# The grade's settings, with the top's sign-off run, routed DEF and database
# taken from the ECO and a folder of its own. The partition is release 2.1's.
eco2_flat_dir := $(BUILD)/flat_timing_1200_eco

eco2_check_args := $(filter-out FLAT_TOP_RUN=% flat_dir=% flat_def_dds_top=% paths_db_dds_top=%,$(grade_check_args)) \
                   FLAT_TOP_RUN=$(BUILD)/signoff_top_1200_eco_full flat_dir=$(eco2_flat_dir) \
                   flat_def_dds_top=$(eco2_dir)/route.def paths_db_dds_top=$(eco2_dir)/route.odb

eco2_paths_files := $(grade_channel_final).odb $(eco2_dir)/route.odb $(grade_channel_view_libs)

.PHONY: flat-timing-1200-eco clock-skew-1200-eco test-flat-timing-1200-eco test-clock-skew-1200-eco worst-paths-1200-eco
flat-timing-1200-eco clock-skew-1200-eco test-flat-timing-1200-eco test-clock-skew-1200-eco: %-1200-eco:
	@$(MAKE) --no-print-directory $* $(eco2_check_args)

worst-paths-1200-eco:
	@for file in $(eco2_paths_files); do \
	    [ -r $$file ] || { echo "worst-paths-1200-eco: missing $$file"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory worst-paths $(eco2_check_args)

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
# The routed DEF is held to the top's targets and to the grade top's
# reference pins, since a metal-only change keeps every port as placed.
eco2_floorplan_test := $(BUILD)/test-floorplan-1200/dds_top_1200_eco

.PHONY: check-floorplan-dds_top_1200_eco test-floorplan-dds_top_1200_eco test-channels-dds_top_1200_eco
check-floorplan-dds_top_1200_eco:
	$(grade_top_check) --def $(eco2_dir)/route.def

test-channels-dds_top_1200_eco:
	$(call top_channel_test,$(eco2_dir)/route.def,$(grade_top_check),$(eco2_floorplan_test))

# A copy with one pin moved 1 um along its edge must fail on the reference
# pins alone.
test-floorplan-dds_top_1200_eco:
	@mkdir -p $(eco2_floorplan_test)
	@$(PYTHON) scripts/spoil_floorplan_top.py $(eco2_dir)/route.def $(eco2_floorplan_test)/moved.def \
	    --move-pin $(grade_moved_pin)
	@if $(grade_top_check) --def $(eco2_floorplan_test)/moved.def > $(eco2_floorplan_test)/moved.log; then \
	    cat $(eco2_floorplan_test)/moved.log; echo "$@: WRONG: the moved pin passed"; exit 1; \
	fi
	@failed="$$(grep '^FAIL' $(eco2_floorplan_test)/moved.log | cut -c7-28 | sed 's/ *$$//' | paste -sd,)"; \
	if [ "$$failed" = "reference pins" ]; then \
	    grep '^FAIL' $(eco2_floorplan_test)/moved.log; echo "$@: ok: the moved pin fails on $$failed"; \
	else \
	    cat $(eco2_floorplan_test)/moved.log; echo "$@: WRONG: failed on '$$failed'"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The level's sign-off run first, because flat timing reads its netlist and
# SPEF, then the own checks on its layout, the spare checks and their
# spoiled copies, the clear case on the 2.1 RTL, where it must fail, and the
# flat checks.
.PHONY: signoff-1200-eco
signoff-1200-eco:
	$(MAKE) signoff-dds_top_1200_eco
	$(MAKE) scan-shift-dds_top_1200_eco x-check-dds_top_1200_eco equiv-dds_top_1200_eco \
	        vt-dds_top_1200_eco vt-layout-1200-eco check-floorplan-dds_top_1200_eco \
	        test-channels-dds_top_1200_eco check-layers-dds_top_1200_eco test-layers-dds_top_1200_eco \
	        check-spares-dds_top_1200_eco test-spares-dds_top_1200_eco overrun-clear-on-released
	$(MAKE) flat-timing-1200-eco clock-skew-1200-eco FLAT_SOURCE=signoff
	$(MAKE) worst-paths-1200-eco FLAT_SOURCE=signoff

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The ECO stage starts from the grade top's route, so it runs in the grade's
# lane behind it. The floorplan checks read ECO 1's pins, which the other
# lane routes. The Makefile sets the joined list after its includes, so the
# list is extended for the target that prints it.
CI_GRADE_STEPS += route-dds_top_1200_eco vt-dds_top_1200_eco x-check-synth-dds_top_1200_eco \
                  scan-shift-dds_top_1200_eco equiv-dds_top_1200_eco test-spares-dds_top_1200_eco \
                  test-layers-dds_top_1200_eco bench-dds_top_1200_eco

ci-joined-steps: CI_JOINED_STEPS += check-floorplan-dds_top_1200_eco test-floorplan-dds_top_1200_eco \
                                    test-channels-dds_top_1200_eco
