# Makefile -- Dunefield-DDS, run from the repository's root.
#
#   make platform            run-time copy of the ASAP7 platform without any SLVT view
#                            (build/platform/asap7); every later step reads only this copy
#   make synth-dds_channel   synthesis of the partition          -> build/dds_channel/synth/
#   make synth-dds_top       synthesis of the top, dds_channel a black box -> build/dds_top/synth/
#   make sta-dds_channel     timing of the netlist with the SDC of each mode (SS, ideal clocks)
#   make sta-dds_top         (the partition seen through a budget view of its port budgets)
#   make test-vt             scripts/check_vt.py must fail on the bad cases of tests/cases/vt
#   make vt-LEVEL            scripts/check_vt.py on the level's netlist
#   make ci                  every step of CI_STEPS, counted (scripts/ci.sh; .ci/run calls it)
#
# A stage is redone when the content of its inputs changes, not their dates (content stamps,
# *.sha256 beside the outputs). The tools and their options live in tools/tools.mk.
# Until rtl/ lands, point a level at another file list: make synth-dds_channel RTL_F_dds_channel=F

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD   := build
# Pinned, so that runs repeat exactly.
THREADS := 8
PYTHON  ?= python3
# A Python with the klayout module, for GDS.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

LEVELS := dds_channel dds_top
MODES  := func shift

# ---------------------------------------------------------------------------------------------
# The platform: $FLOW_HOME/platforms/asap7 without SLVT.
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_SRC   := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR   := $(BUILD)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_DIR).sha256
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

# Synthesis reads the SS corner Liberty, RVT then LVT (the first file sets the units, ps), and
# the macros' Liberty last.
VTS        := RVT LVT
SS_LIBS    := $(foreach vt,$(VTS),\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ---------------------------------------------------------------------------------------------
# The levels.
RTL_F_dds_channel  ?= rtl/dds_channel.f
MACROS_dds_channel := fakeram7_128x64
RESETS_dds_channel := rst_n

RTL_F_dds_top      ?= rtl/dds_top.f
MACROS_dds_top     := fakeram_256x128
RESETS_dds_top     := core_rst_n ahb_hresetn
# The hardened partition is a black box in the top's synthesis: its RTL stays in the file list
# (simulation, ports), its timing comes later from its own view. Give that view, once there is
# one, as CHANNEL_LIB=FILE.lib (and its LEF as CHANNEL_LEF).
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

# Until the partition's own views exist, the top's timing (sta-dds_top) sees dds_channel through
# a budget view: scripts/budget_lib.py turns the partition's port budgets (the numbers of
# constraints/dds_channel/common.sdc, func) into setup and clock-to-output arcs at its pins.
CHANNEL_BUDGET_LIB  := $(BUILD)/dds_channel/budget/dds_channel_budget.lib
# scan_in and scan_en reach only the scan muxes, which scan_en = 0 holds off in func: no arc.
CHANNEL_BUDGET_ARGS := --top dds_channel --clock core_clk --period 909 --uncertainty 30 --input 450 --output 450 \
                       --untimed scan_in --untimed scan_en
STA_EXTRA_LIBS_dds_top := $(or $(CHANNEL_LIB),$(CHANNEL_BUDGET_LIB))

# CI: .ci/run calls 'make ci', and scripts/ci.sh runs each target that 'make -s ci-steps' lists.
# Included make files add theirs with CI_STEPS += TARGET.
CI_STEPS := test-vt $(addprefix vt-,$(LEVELS)) $(addprefix sta-,$(LEVELS))

# ---------------------------------------------------------------------------------------------
# Includes: the tools' rules first; later includes (flow/flow.mk and the like) go below it, added
# through the Makefile's owner, and may use PLATFORM_DIR, PLATFORM_STAMP, SS_LIBS, LEVELS, MODES,
# SDC_<mode>_<level> and <level>_NETLIST.
include tools/tools.mk
include flow/flow.mk
include flow/dds_top/top.mk

# ---------------------------------------------------------------------------------------------
.PHONY: all platform synth test-vt $(addprefix vt-,$(LEVELS)) clean-synth ci ci-steps

ci-steps:
	@echo $(CI_STEPS)

ci:
	@bash scripts/ci.sh

all: synth

synth: $(addprefix synth-,$(LEVELS))

platform: $(PLATFORM_STAMP)

# scripts/platform.py rebuilds the copy only when the platform's content (or the script)
# changed, and only then rewrites the stamp.
$(PLATFORM_STAMP): FORCE
	@$(PYTHON_KLAYOUT) scripts/platform.py --src $(PLATFORM_SRC) --out $(PLATFORM_DIR)

$(CHANNEL_BUDGET_LIB).sha256: FORCE $(dds_channel_NETLIST)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(CHANNEL_BUDGET_ARGS)' --files scripts/budget_lib.py $(dds_channel_NETLIST)

$(CHANNEL_BUDGET_LIB): $(CHANNEL_BUDGET_LIB).sha256
	@$(PYTHON) scripts/budget_lib.py $(dds_channel_NETLIST) $(CHANNEL_BUDGET_ARGS) -o $@

# scripts/check_vt.py on a level's netlist.
$(foreach level,$(LEVELS),$(eval vt-$(level): $$($(level)_NETLIST) ; $$(PYTHON_KLAYOUT) scripts/check_vt.py $$<))

# check_vt.py must pass the good cases (exit 0), fail the bad ones (exit 1) and refuse what it
# can't read (exit 2). The GDS cases are drawn into build/test-vt by tests/cases/vt/make_gds.py.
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
