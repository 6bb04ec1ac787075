# ============================================================================
# Makefile : build, timing and checks of Dunefield-DDS
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD   := build
# Pinned so that runs repeat.
THREADS := 8

# Synthesis margin on core_clk (ps)
# Setup uncertainty seen by synthesis only, 150 ps above the sign-off 30 ps, to
# leave room for the clock tree, wires and repair.
SYNTH_CORE_SETUP_UNCERTAINTY := 180
PYTHON  ?= python3
# Python with the klayout module, for GDS
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

LEVELS := dds_channel dds_top
MODES  := func shift

# ----------------------------------------------------------------------------
# Platform without SLVT
# ----------------------------------------------------------------------------
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_SRC   := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR   := $(BUILD)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_DIR).sha256
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

# SS Liberty, RVT first because the first file read sets the units (ps).
VTS        := RVT LVT
SS_LIBS    := $(foreach vt,$(VTS),\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
RTL_F_dds_channel  ?= rtl/dds_channel.f
MACROS_dds_channel := fakeram7_128x64
RESETS_dds_channel := rst_n

RTL_F_dds_top      ?= rtl/dds_top.f
MACROS_dds_top     := fakeram_256x128
RESETS_dds_top     := core_rst_n ahb_hresetn
# The partition is a black box in the top's synthesis. Its own views are
# given as CHANNEL_LIB and CHANNEL_LEF once they exist.
BLACKBOX_dds_top   := dds_channel
CHANNEL_LIB        ?=
CHANNEL_LEF        ?=

$(foreach level,$(LEVELS),\
  $(eval MACRO_LIBS_$(level) := $(foreach m,$(MACROS_$(level)),$(LIB_DIR)/$(m).lib))\
  $(eval MACRO_LEFS_$(level) := $(foreach m,$(MACROS_$(level)),$(PLATFORM_DIR)/lef/$(m).lef))\
  $(eval SDC_FILES_$(level) := $(sort $(wildcard constraints/$(level)/*.sdc)))\
  $(foreach mode,$(MODES),$(eval SDC_$(mode)_$(level) := constraints/$(level)/$(mode).sdc)))
MACRO_LIBS_dds_top += $(CHANNEL_LIB)
MACRO_LEFS_dds_top += $(CHANNEL_LEF)

# ECO 1 on the released top. The patches in eco/ are applied to a copy of
# rtl/ and tb/, which is synthesized by the same script and rules as the
# top, and rtl/ and tb/ stay as released.
ECO_LEVELS               := dds_top_eco
ECO_SRC                  := $(BUILD)/dds_top_eco/src
TOP_dds_top_eco          := dds_top
RTL_F_dds_top_eco        := $(ECO_SRC)/dds_top.f
TB_DIR_dds_top_eco       := $(ECO_SRC)/tb
MACROS_dds_top_eco       := $(MACROS_dds_top)
RESETS_dds_top_eco       := $(RESETS_dds_top)
BLACKBOX_dds_top_eco     := $(BLACKBOX_dds_top)
MACRO_LIBS_dds_top_eco   := $(MACRO_LIBS_dds_top)
MACRO_LEFS_dds_top_eco   := $(MACRO_LEFS_dds_top)
SDC_FILES_dds_top_eco    := $(SDC_FILES_dds_top)
$(foreach mode,$(MODES),$(eval SDC_$(mode)_dds_top_eco := $(SDC_$(mode)_dds_top)))

# 1.2 GHz grade (release 2.0). The same RTL, the top's with ECO 1 applied
# to its copy as above, is built as two levels of its own with their own
# constraints, so that the released levels stay as they are.
GRADE_LEVELS              := dds_channel_1200 dds_top_1200
TOP_dds_channel_1200      := dds_channel
RTL_F_dds_channel_1200    := $(RTL_F_dds_channel)
MACROS_dds_channel_1200   := $(MACROS_dds_channel)
RESETS_dds_channel_1200   := $(RESETS_dds_channel)
TOP_dds_top_1200          := dds_top
RTL_F_dds_top_1200        := $(RTL_F_dds_top_eco)
TB_DIR_dds_top_1200       := $(TB_DIR_dds_top_eco)
MACROS_dds_top_1200       := $(MACROS_dds_top)
RESETS_dds_top_1200       := $(RESETS_dds_top)
BLACKBOX_dds_top_1200     := $(BLACKBOX_dds_top)
$(foreach level,$(GRADE_LEVELS),\
  $(eval MACRO_LIBS_$(level) := $(MACRO_LIBS_$(TOP_$(level))))\
  $(eval MACRO_LEFS_$(level) := $(MACRO_LEFS_$(TOP_$(level))))\
  $(eval SDC_FILES_$(level) := $(sort $(wildcard constraints/$(level)/*.sdc)))\
  $(foreach mode,$(MODES),$(eval SDC_$(mode)_$(level) := constraints/$(level)/$(mode).sdc)))

# ECO 2 on the grade's top (release 2.2). Both ECOs' patches are applied to
# a copy of its own, whose RTL is synthesized as the ECO's reference
# netlist. The layout is a metal-only change of the grade top's database.
ECO2_LEVELS                   := dds_top_1200_eco
ECO2_SRC                      := $(BUILD)/dds_top_1200_eco/src
TOP_dds_top_1200_eco          := dds_top
RTL_F_dds_top_1200_eco        := $(ECO2_SRC)/dds_top.f
TB_DIR_dds_top_1200_eco       := $(ECO2_SRC)/tb
MACROS_dds_top_1200_eco       := $(MACROS_dds_top)
RESETS_dds_top_1200_eco       := $(RESETS_dds_top)
BLACKBOX_dds_top_1200_eco     := $(BLACKBOX_dds_top)
MACRO_LIBS_dds_top_1200_eco   := $(MACRO_LIBS_dds_top_1200)
MACRO_LEFS_dds_top_1200_eco   := $(MACRO_LEFS_dds_top_1200)
SDC_FILES_dds_top_1200_eco    := $(SDC_FILES_dds_top_1200)
$(foreach mode,$(MODES),$(eval SDC_$(mode)_dds_top_1200_eco := $(SDC_$(mode)_dds_top_1200)))

# Budget view of the partition
# Until the partition has its own views, the top is timed against arcs made
# from the partition's func port budgets. scan_in and scan_en get no arc,
# because in func they reach only scan muxes that scan_en holds off.
CHANNEL_BUDGET_LIB  := $(BUILD)/dds_channel/budget/dds_channel_budget.lib
CHANNEL_BUDGET_ARGS := --top dds_channel --clock core_clk --period 909 --uncertainty 30 --input 450 --output 450 \
                       --untimed scan_in --untimed scan_en
STA_EXTRA_LIBS_dds_top := $(or $(CHANNEL_LIB),$(CHANNEL_BUDGET_LIB))
STA_EXTRA_LIBS_dds_top_eco := $(STA_EXTRA_LIBS_dds_top)

# The grade's budget view, at its own period
GRADE_BUDGET_LIB  := $(BUILD)/dds_channel_1200/budget/dds_channel_budget.lib
GRADE_BUDGET_ARGS := $(subst --period 909,--period 833,$(CHANNEL_BUDGET_ARGS))
STA_EXTRA_LIBS_dds_top_1200 := $(or $(GRADE_CHANNEL_LIB),$(GRADE_BUDGET_LIB))
STA_EXTRA_LIBS_dds_top_1200_eco := $(STA_EXTRA_LIBS_dds_top_1200)

# CI steps, extended by the included make files
CI_STEPS := test-model test-vt $(addprefix vt-,$(LEVELS)) $(addprefix sta-,$(LEVELS)) \
            $(addprefix bench-,$(LEVELS))

# ----------------------------------------------------------------------------
# Tool rules and layout stages
# ----------------------------------------------------------------------------
include tools/tools.mk
include flow/flow.mk
include flow/dds_top/top.mk
include flow/dds_top/eco.mk
include flow/dds_channel_1200/grade.mk
include flow/dds_top_1200/grade.mk
include flow/dds_top_1200/eco.mk
-include flow/lib/checks.mk
-include flow/lib/handoff.mk
-include flow/lib/grade_checks.mk
-include flow/lib/handoff_1200.mk
-include flow/dds_top_1200/eco_bench.mk
-include flow/lib/eco_1200_checks.mk
-include flow/lib/eco_1200_spares.mk
-include flow/lib/classes_tops.mk

# Placed design held to its floorplan, scan and constraint targets
CI_STEPS += check-floorplan-dds_channel early-dds_channel \
            test-floorplan-dds_top test-channels-dds_top check-floorplan-dds_top early-dds_top

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all platform synth test-vt $(addprefix vt-,$(LEVELS)) clean-synth ci ci-steps ci-grade-steps ci-setup-steps ci-joined-steps

# Layout first, so that the checks of the newest netlist see the routed one.
# The grade's steps run beside the released ones, after the shared inputs
# (platform, netlists and the ECO's sources) are built.
CI_GRADE_STEPS += $(addprefix vt-,$(GRADE_LEVELS)) $(addprefix x-check-synth-,$(GRADE_LEVELS)) \
                  $(addprefix scan-shift-,$(GRADE_LEVELS)) $(addprefix equiv-,$(GRADE_LEVELS)) \
                  check-floorplan-dds_channel_1200 test-floorplan-dds_channel_1200 test-spares-dds_channel_1200 \
                  test-clock-skew-bound
CI_SETUP_STEPS := platform synth $(addprefix synth-,$(ECO_LEVELS) $(GRADE_LEVELS) $(ECO2_LEVELS)) sim-cells
# The grade's top pins are held to the ECO's routed top, so these wait for
# both lanes.
CI_JOINED_STEPS := check-floorplan-dds_top_1200 test-floorplan-dds_top_1200 test-channels-dds_top_1200 \
                   test-spares-dds_top_1200

.PHONY: sim-cells
sim-cells: $(sim_cells)

ci-steps:
	@echo $(filter route-%,$(CI_STEPS)) $(filter-out route-%,$(CI_STEPS))

ci-grade-steps:
	@echo $(filter route-%,$(CI_GRADE_STEPS)) $(filter-out route-%,$(CI_GRADE_STEPS))

ci-setup-steps:
	@echo $(CI_SETUP_STEPS)

ci-joined-steps:
	@echo $(CI_JOINED_STEPS)

ci:
	@bash scripts/ci.sh

all: synth

synth: $(addprefix synth-,$(LEVELS))

platform: $(PLATFORM_STAMP)

# Always run, because the script compares content itself and rewrites the
# stamp only when it rebuilds the copy.
$(PLATFORM_STAMP): FORCE
	@$(PYTHON_KLAYOUT) scripts/platform.py --src $(PLATFORM_SRC) --out $(PLATFORM_DIR)

$(CHANNEL_BUDGET_LIB).sha256: FORCE $(dds_channel_NETLIST)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(CHANNEL_BUDGET_ARGS)' --files scripts/budget_lib.py $(dds_channel_NETLIST)

$(CHANNEL_BUDGET_LIB): $(CHANNEL_BUDGET_LIB).sha256
	@$(PYTHON) scripts/budget_lib.py $(dds_channel_NETLIST) $(CHANNEL_BUDGET_ARGS) -o $@

$(GRADE_BUDGET_LIB).sha256: FORCE $(dds_channel_1200_NETLIST)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(GRADE_BUDGET_ARGS)' --files scripts/budget_lib.py $(dds_channel_1200_NETLIST)

$(GRADE_BUDGET_LIB): $(GRADE_BUDGET_LIB).sha256
	@$(PYTHON) scripts/budget_lib.py $(dds_channel_1200_NETLIST) $(GRADE_BUDGET_ARGS) -o $@

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
.PHONY: test-model
test-model:
	$(PYTHON) -m pytest -q model

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# Each run gets a folder of its own, because a run empties its folder.
SIGNOFF_OUT := $(BUILD)/signoff_runs

.PHONY: $(addprefix bench-,$(LEVELS)) $(addprefix mutants-,$(LEVELS)) $(addprefix early-,$(LEVELS))
$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$*.bench

$(addprefix mutants-,$(LEVELS)): mutants-%:
	signoff run signoff/$*.toml --only mutants --out $(SIGNOFF_OUT)/$*.mutants

# Constraints and taps on the placed design
$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/place.def
	signoff run signoff/$*.toml --early $< --out $(SIGNOFF_OUT)/$*.early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# The partition first, because the top's levels check reads its verdict, then
# the project's own checks of the layouts and the worst-path tables. Then
# ECO 1 on the released top: its sign-off, the own checks on its layout,
# and the re-entry case on the released RTL, where it must fail.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Flat timing, clock skew and worst paths of the ECO's layout, in a folder
# of their own
eco_check_args := FLAT_SOURCE=signoff FLAT_TOP_RUN=$(BUILD)/signoff_eco_full flat_dir=$(BUILD)/flat_timing_eco \
                  paths_db_dds_top=$(BUILD)/dds_top_eco/route.odb

.PHONY: signoff signoff-release-1.0 signoff-eco signoff-1200
# ECO 2 comes last, on the grade top's routed database.
signoff:
	$(MAKE) signoff-release-1.0
	$(MAKE) signoff-eco
	$(MAKE) signoff-1200
	$(MAKE) signoff-1200-eco

signoff-release-1.0:
	$(MAKE) signoff-dds_channel
	$(MAKE) signoff-dds_top
	$(MAKE) scan-shift-dds_channel scan-shift-dds_top x-check-dds_channel x-check-dds_top \
	        equiv-dds_channel equiv-dds_top compare-views-dds_channel check-floorplan-dds_top \
	        test-channels-dds_top $(SIGNOFF_SCRIPTS)
	$(MAKE) worst-paths

signoff-eco:
	$(MAKE) signoff-dds_top_eco
	$(MAKE) scan-shift-dds_top_eco x-check-dds_top_eco equiv-dds_top_eco vt-dds_top_eco \
	        check-floorplan-dds_top_eco test-channels-dds_top_eco reentry-on-released
	$(MAKE) $(SIGNOFF_SCRIPTS) worst-paths $(eco_check_args)

# The 1.2 GHz grade after ECO 1, whose routed top holds the grade's pins:
# both levels signed off, then the own checks on their layouts, the spare
# checks' spoiled copies and the slack of each class placed and routed
signoff-1200:
	$(MAKE) signoff-dds_channel_1200
	$(MAKE) signoff-dds_top_1200
	$(MAKE) scan-shift-dds_channel_1200 scan-shift-dds_top_1200 x-check-dds_channel_1200 x-check-dds_top_1200 \
	        equiv-dds_channel_1200 equiv-dds_top_1200 compare-views-dds_channel_1200 \
	        vt-dds_channel_1200 vt-dds_top_1200 vt-layout-1200 \
	        check-floorplan-dds_channel_1200 check-floorplan-dds_top_1200 test-channels-dds_top_1200 \
	        test-spares-dds_channel_1200 test-spares-dds_top_1200
	$(MAKE) flat-timing-1200 clock-skew-1200 FLAT_SOURCE=signoff
	$(MAKE) worst-paths-1200 classes-1200 classes-placed-1200 FLAT_SOURCE=signoff

# ----------------------------------------------------------------------------
# SLVT checks
# ----------------------------------------------------------------------------
$(foreach level,$(LEVELS) $(ECO_LEVELS),$(eval vt-$(level): $$($(level)_NETLIST) ; $$(PYTHON_KLAYOUT) scripts/check_vt.py $$<))

# The checker exits 1 on SLVT and 2 on a file it can't read.
VT_CASES := tests/cases/vt
test-vt:
	@mkdir -p $(BUILD)/test-vt
	@$(PYTHON_KLAYOUT) $(VT_CASES)/make_gds.py $(BUILD)/test-vt
	@printf 'module broken (a;\n' > $(BUILD)/test-vt/not_a_netlist.def
	@pass=0; fail=0; \
	check() { want=$$1; shift; \
	    if $(PYTHON_KLAYOUT) scripts/check_vt.py "$$@"; then got=0; else got=$$?; fi; \
	    if [ $$got -eq $$want ]; then pass=$$((pass+1)); echo "test-vt: ok: exit $$got as expected for $$*"; \
	    else fail=$$((fail+1)); echo "test-vt: WRONG: exit $$got, expected $$want, for $$*"; fi; }; \
	check 0 $(VT_CASES)/good.v $(VT_CASES)/good.def $(BUILD)/test-vt/good.gds; \
	check 1 $(VT_CASES)/bad.v; \
	check 1 $(VT_CASES)/bad.def; \
	check 1 $(BUILD)/test-vt/bad.gds; \
	check 1 $(VT_CASES)/good.v $(VT_CASES)/bad.v; \
	check 2 $(VT_CASES)/missing.v; \
	check 2 $(BUILD)/test-vt/not_a_netlist.def; \
	check 2 $(VT_CASES)/good.v $(VT_CASES)/bad.v $(VT_CASES)/missing.def; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

clean-synth:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth)
