# ============================================================================
# grade_checks.mk : own checks of the 1.2 GHz grade
# ============================================================================

# The grade's layouts, views and reference DEF are read where they stand and
# never remade from here. A stage's stamp holds the thread count of its run,
# so a rule behind a check started with another count would remake a layout
# that has been signed off.

# ----------------------------------------------------------------------------
# Flat timing, clock skew and worst paths
# ----------------------------------------------------------------------------
# checks.mk runs again on the grade's sign-off runs, or its routed DEFs
# where a run's netlist or SPEF is missing, with the grade's views and
# constraints and a folder of its own. The clock skew bound follows the
# period that the grade's SDC gives core_clk. The worst-path files keep the
# modules' names, which worst_paths_table.py reads. Every session and
# extraction runs on FLAT_THREADS.
grade_flat_dir := $(BUILD)/flat_timing_1200

grade_check_args := FLAT_CHANNEL_RUN=$(BUILD)/signoff_channel_1200_full FLAT_TOP_RUN=$(BUILD)/signoff_top_1200_full \
                    flat_dir=$(grade_flat_dir) flat_sdc_dir=constraints/dds_top_1200 flat_period=833 \
                    flat_def_dds_channel=$(grade_channel_final).def flat_def_dds_top=$(grade_top_final).def \
                    'flat_extract_lefs_dds_top=$(grade_top_lefs)' \
                    paths_db_dds_channel=$(grade_channel_final).odb paths_db_dds_top=$(grade_top_final).odb \
                    paths_sdc_dir_dds_channel=constraints/dds_channel_1200 \
                    paths_sdc_dir_dds_top=constraints/dds_top_1200 \
                    paths_views=$(grade_channel_views) paths_needs= THREADS=$(FLAT_THREADS)

grade_paths_files := $(grade_channel_final).odb $(grade_top_final).odb $(grade_channel_view_libs)

.PHONY: flat-timing-1200 clock-skew-1200 test-flat-timing-1200 test-clock-skew-1200 worst-paths-1200
flat-timing-1200 clock-skew-1200 test-flat-timing-1200 test-clock-skew-1200: %-1200:
	@$(MAKE) --no-print-directory $* $(grade_check_args)

worst-paths-1200:
	@for file in $(grade_paths_files); do \
	    [ -r $$file ] || { echo "worst-paths-1200: missing $$file"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory worst-paths $(grade_check_args)

# Slack of each class of the grade's projection, measured on its layouts
.PHONY: classes-1200
classes-1200:
	@for file in $(grade_paths_files); do \
	    [ -r $$file ] || { echo "classes-1200: missing $$file"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory classes $(grade_check_args)

# The same classes on the placed databases, with placement estimates: the
# partition's placement with ideal clocks, and the top's tree stage, the
# first that holds its spare groups. BUILD may name another build's folder.
# The flat sessions' register libraries are made here if missing, since
# this target can run before flat timing.
grade_placed_dir := $(grade_flat_dir)/classes_placed

# $(call grade_placed_run,LEVEL,DB,CORNER,CHECK,CLOCKS,LIBS)
define grade_placed_run
echo "classes at placement: $(1) $(4) at $(3)"; \
PROJECTION_LEVEL=$(1) PROJECTION_CHECK=$(4) PROJECTION_LOSSES=none PROJECTION_OUT=$(grade_placed_dir)/$(1)_$(4).tsv \
PROJECTION_LIBS="$(strip $(6))" PROJECTION_DB=$(2) PROJECTION_SPEF=placement PROJECTION_RC=$(PLATFORM_DIR)/setRC.tcl \
PROJECTION_CLOCKS=$(5) PROJECTION_SDC=constraints/$(1)_1200/func.sdc \
    $(PNR_RUN) scripts/grade_projection.tcl > $(grade_placed_dir)/$(1)_$(4).log 2>&1 \
    || { tail -n 20 $(grade_placed_dir)/$(1)_$(4).log; echo "classes at placement $(1) $(4): FAILED"; exit 1; };
endef

.PHONY: classes-placed-1200
classes-placed-1200: $(flat_gate_libs)
	@for file in $(grade_channel_dir)/place.odb $(grade_top_dir)/cts.odb $(grade_channel_view_libs); do \
	    [ -r $$file ] || { echo "classes-placed-1200: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(grade_placed_dir)
	@$(call grade_placed_run,dds_channel,$(grade_channel_dir)/place.odb,SS,setup,ideal,$(call flat_libs,SS)) \
	$(call grade_placed_run,dds_channel,$(grade_channel_dir)/place.odb,FF,hold,ideal,$(call flat_libs,FF)) \
	$(call grade_placed_run,dds_top,$(grade_top_dir)/cts.odb,SS,setup,propagated,\
	    $(call flat_libs,SS) $(grade_channel_views)/dds_channel_SS.lib) \
	$(call grade_placed_run,dds_top,$(grade_top_dir)/cts.odb,FF,hold,propagated,\
	    $(call flat_libs,FF) $(grade_channel_views)/dds_channel_FF.lib)

# The bound must follow the period in the summary: the same 43 ps gap
# passes at 909 ps (45.45 ps bound) and fails at 833 ps (41.65 ps bound).
grade_skew_test := $(grade_flat_dir)/test_skew_bound

.PHONY: test-clock-skew-bound
test-clock-skew-bound:
	@mkdir -p $(grade_skew_test)
	@for period in 909 833; do \
	    printf '%s\n' 'session func TT' 'partitions u_channel0' 'unannotated 0' \
	        "clock core_clk period $$period.0" 'unreached core_clk 0' \
	        'sinks core_clk top register count 4 min 390.00 max 410.00 mean 400.00' \
	        'sinks core_clk u_channel0 register count 4 min 433.00 max 453.00 mean 443.00' 'end' \
	        > $(grade_skew_test)/skew_$$period.summary; \
	done
	@if $(PYTHON) scripts/check_clock_skew.py $(grade_skew_test)/skew_909.summary > $(grade_skew_test)/909.log; \
	then got909=0; else got909=$$?; fi; \
	if $(PYTHON) scripts/check_clock_skew.py $(grade_skew_test)/skew_833.summary > $(grade_skew_test)/833.log; \
	then got833=0; else got833=$$?; fi; \
	if [ $$got909 -eq 0 ] && [ $$got833 -eq 1 ]; then \
	    echo "test-clock-skew-bound: ok: a 43 ps gap passes at 909 ps and fails at 833 ps"; \
	else \
	    cat $(grade_skew_test)/909.log $(grade_skew_test)/833.log; \
	    echo "test-clock-skew-bound: WRONG: exit $$got909 at 909 ps and $$got833 at 833 ps, 0 and 1 expected"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# SLVT checks
# ----------------------------------------------------------------------------
# The synthesized netlists, as for the released levels, and the routed DEFs
# and merged GDS of both levels
grade_vt_layouts := $(grade_channel_final).def $(grade_channel_dir)/final.gds \
                    $(grade_top_final).def $(grade_top_dir)/final.gds

.PHONY: $(addprefix vt-,$(GRADE_LEVELS)) vt-layout-1200
$(foreach level,$(GRADE_LEVELS),$(eval vt-$(level): $$($(level)_NETLIST) ; $$(PYTHON_KLAYOUT) scripts/check_vt.py $$<))

vt-layout-1200:
	$(PYTHON_KLAYOUT) scripts/check_vt.py $(grade_vt_layouts)

# ----------------------------------------------------------------------------
# Floorplan checks of the partition
# ----------------------------------------------------------------------------
# Release 1.1's die takes the place of the 63% utilization target, and the
# start utilization is reported as measured. The grade's floorplan script is
# searched ahead of the partition's stage scripts.
GRADE_CHANNEL_OUTLINE := 202.392 113.400

grade_channel_check = $(PYTHON) scripts/check_floorplan.py --flow $(grade_channel_flow) --flow $(channel_flow) \
                      $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_dds_channel),--lef $(lef)) \
                      --outline $(GRADE_CHANNEL_OUTLINE) --chains $(grade_channel_dir)/scan_chains.json
grade_channel_test := $(BUILD)/test-floorplan-1200/dds_channel

# Spare groups on the final DEF, after the fill
grade_channel_spares = $(PYTHON) scripts/check_spares.py --level partition \
                       $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_dds_channel),--lef $(lef)) \
                       --chains $(grade_channel_dir)/scan_chains.json

.PHONY: check-floorplan-dds_channel_1200 test-floorplan-dds_channel_1200
check-floorplan-dds_channel_1200:
	$(grade_channel_check) --def $(grade_channel_dir)/place.def --floorplan $(grade_channel_dir)/floorplan.def
	$(grade_channel_spares) --def $(grade_channel_final).def

# A copy of the floorplan DEF with the die 1 um wider must fail on the
# outline alone.
test-floorplan-dds_channel_1200:
	@mkdir -p $(grade_channel_test)
	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ && units && !done { $$7 += units; done = 1 } { print } \
	     END { exit !done }' $(grade_channel_dir)/floorplan.def > $(grade_channel_test)/wide.def
	@if $(grade_channel_check) --def $(grade_channel_dir)/place.def --floorplan $(grade_channel_test)/wide.def \
	        > $(grade_channel_test)/wide.log; then \
	    cat $(grade_channel_test)/wide.log; echo "test-floorplan-dds_channel_1200: WRONG: the wider die passed"; exit 1; \
	fi
	@failed="$$(grep '^FAIL' $(grade_channel_test)/wide.log | cut -c7-28 | sed 's/ *$$//' | paste -sd,)"; \
	if [ "$$failed" = "outline" ]; then \
	    grep '^FAIL' $(grade_channel_test)/wide.log; \
	    echo "test-floorplan-dds_channel_1200: ok: the wider die fails on $$failed"; \
	else \
	    cat $(grade_channel_test)/wide.log; echo "test-floorplan-dds_channel_1200: WRONG: failed on '$$failed'"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Floorplan checks of the top
# ----------------------------------------------------------------------------
# The routed DEF is held to the top's targets and to the 1.1 GHz grade's
# pins, which ECO 1's routed DEF of the same commit carries.
GRADE_PINS_DEF ?= $(eco_dir)/route.def

grade_top_check = $(PYTHON) scripts/check_floorplan_top.py --flow $(top_flow) --routed \
                  $(foreach lef,$(grade_top_lefs),--lef $(lef)) --pins-from $(GRADE_PINS_DEF)
grade_top_test  := $(BUILD)/test-floorplan-1200/dds_top
grade_moved_pin := scan_en

grade_top_spares = $(PYTHON) scripts/check_spares.py --level top $(foreach lef,$(grade_top_lefs),--lef $(lef)) \
                   --chains $(grade_top_dir)/reports/scan_chains.json

.PHONY: check-floorplan-dds_top_1200 test-floorplan-dds_top_1200 test-channels-dds_top_1200
check-floorplan-dds_top_1200:
	$(grade_top_check) --def $(grade_top_final).def
	$(grade_top_spares) --def $(grade_top_final).def

# A copy of the routed DEF with one pin moved 1 um along its edge must fail
# on the reference pins alone.
test-floorplan-dds_top_1200:
	@mkdir -p $(grade_top_test)
	@$(PYTHON) scripts/spoil_floorplan_top.py $(grade_top_final).def $(grade_top_test)/moved.def \
	    --move-pin $(grade_moved_pin)
	@if $(grade_top_check) --def $(grade_top_test)/moved.def > $(grade_top_test)/moved.log; then \
	    cat $(grade_top_test)/moved.log; echo "test-floorplan-dds_top_1200: WRONG: the moved pin passed"; exit 1; \
	fi
	@failed="$$(grep '^FAIL' $(grade_top_test)/moved.log | cut -c7-28 | sed 's/ *$$//' | paste -sd,)"; \
	if [ "$$failed" = "reference pins" ]; then \
	    grep '^FAIL' $(grade_top_test)/moved.log; \
	    echo "test-floorplan-dds_top_1200: ok: the moved pin fails on $$failed"; \
	else \
	    cat $(grade_top_test)/moved.log; echo "test-floorplan-dds_top_1200: WRONG: failed on '$$failed'"; exit 1; \
	fi

test-channels-dds_top_1200:
	$(call top_channel_test,$(grade_top_final).def,$(grade_top_check),$(grade_top_test))

# ----------------------------------------------------------------------------
# Spare-cell tests
# ----------------------------------------------------------------------------
# Each copy of a level's final DEF makes one change and must fail on the
# targets named with it and on no other. The partition holds more groups
# than its minimum, so its missing group is the south one of lane 0, whose
# column is then left with two and whose corner logic is then beyond the
# reach. The loaded output and the partition's wrong clock take the D input
# net of a logic register. The top's wrong clock moves a flop of group 00,
# beside the AHB slave on fabric_clk, to the core_clk leaf net of a table
# loader register. The chained flop takes a register's output as its scan
# input, which breaks its tie as well.
grade_spares_test := $(BUILD)/test-spares-1200
grade_spare_cases := missing untied loaded clock types chained
grade_spare_tests := $(foreach level,dds_channel_1200 dds_top_1200,$(addprefix test-spares-$(level)-,$(grade_spare_cases)))

spares_def_dds_channel_1200   = $(grade_channel_final).def
spares_check_dds_channel_1200 = $(grade_channel_spares)
spares_def_dds_top_1200       = $(grade_top_final).def
spares_check_dds_top_1200     = $(grade_top_spares)

grade_channel_register := 'u_accumulator.division_ready$$_SDFF_PP0_'
grade_top_register     := 'u_command.captured_data[5]$$_DFF_P_'

spares_change_dds_channel_1200_missing := --drop-group spare_00
spares_change_dds_channel_1200_untied  := --detach spare_05_nand0 A
spares_change_dds_channel_1200_loaded  := --attach spare_05_nand0 Y $(grade_channel_register) D
spares_change_dds_channel_1200_clock   := --attach spare_05_flop0 CLK $(grade_channel_register) D
spares_change_dds_top_1200_missing     := --drop-group spare_12
spares_change_dds_top_1200_untied      := --detach spare_07_nand0 A
spares_change_dds_top_1200_loaded      := --attach spare_07_nand0 Y $(grade_top_register) D
spares_change_dds_top_1200_clock       := --attach spare_00_flop0 CLK $(grade_top_register) CLK
spares_change_dds_channel_1200_types   := --master spare_05_nand0 NAND2x1_ASAP7_75t_L
spares_change_dds_channel_1200_chained := --attach spare_05_flop0 SI $(grade_channel_register) QN
spares_change_dds_top_1200_types       := --master spare_07_nand0 NAND2x1_ASAP7_75t_L
spares_change_dds_top_1200_chained     := --attach spare_07_flop0 SI $(grade_top_register) QN

spares_fails_dds_channel_1200_missing  := clusters,reach
spares_fails_dds_channel_1200_untied   := ties
spares_fails_dds_channel_1200_loaded   := no load
spares_fails_dds_channel_1200_clock    := flop clocks
spares_fails_dds_top_1200_missing      := clusters
spares_fails_dds_top_1200_untied       := ties
spares_fails_dds_top_1200_loaded       := no load
spares_fails_dds_top_1200_clock        := flop clocks
spares_fails_dds_channel_1200_types    := cell types
spares_fails_dds_channel_1200_chained  := ties,no chain
spares_fails_dds_top_1200_types        := cell types
spares_fails_dds_top_1200_chained      := ties,no chain

.PHONY: test-spares-dds_channel_1200 test-spares-dds_top_1200 $(grade_spare_tests)
test-spares-dds_channel_1200: $(filter test-spares-dds_channel_1200-%,$(grade_spare_tests))
test-spares-dds_top_1200: $(filter test-spares-dds_top_1200-%,$(grade_spare_tests))

$(grade_spare_tests): spare_level = $(word 1,$(subst -, ,$*))
$(grade_spare_tests): spare_case = $(word 2,$(subst -, ,$*))
$(grade_spare_tests): spare_copy = $(grade_spares_test)/$*
$(grade_spare_tests): test-spares-%:
	@mkdir -p $(grade_spares_test)
	@$(PYTHON) scripts/spoil_floorplan_top.py $(spares_def_$(spare_level)) $(spare_copy).def \
	    $(spares_change_$(spare_level)_$(spare_case))
	@if $(spares_check_$(spare_level)) --def $(spare_copy).def > $(spare_copy).log; then \
	    cat $(spare_copy).log; echo "$@: WRONG: the spoiled copy passed"; exit 1; \
	fi
	@failed="$$(grep '^FAIL' $(spare_copy).log | cut -c7-28 | sed 's/ *$$//' | paste -sd,)"; \
	if [ "$$failed" = "$(spares_fails_$(spare_level)_$(spare_case))" ]; then \
	    grep '^FAIL' $(spare_copy).log; echo "$@: ok: fails on $$failed"; \
	else \
	    cat $(spare_copy).log; \
	    echo "$@: WRONG: failed on '$$failed', not on '$(spares_fails_$(spare_level)_$(spare_case))'"; exit 1; \
	fi
