# ============================================================================
# top.mk : layout stages of the top
# ============================================================================

top_dir   := $(BUILD)/dds_top
top_flow  := flow/dds_top
top_views := $(BUILD)/dds_channel/views

# The partition's own views, made by its flow only where they are missing
# (a new checkout). Once they exist they are read as they stand, so that a
# top run never starts the partition's flow. TOP_PARTITION=placeholder
# takes a placeholder abstract and the budget view of the ports in their
# place. The placeholder takes the partition's outline and pins from its
# floorplan when there is one.
TOP_PARTITION ?= views
top_placeholder_lef := $(top_dir)/dds_channel_placeholder.lef
top_partition_def   := $(wildcard $(BUILD)/dds_channel/floorplan.def)
ifeq ($(TOP_PARTITION),placeholder)
top_channel_lef    := $(top_placeholder_lef)
top_channel_lib    := $(CHANNEL_BUDGET_LIB)
top_channel_lib_ff := $(CHANNEL_BUDGET_LIB)
top_channel_gds    :=
top_made_views     := $(top_placeholder_lef) $(CHANNEL_BUDGET_LIB)
else
top_channel_lef    := $(or $(CHANNEL_LEF),$(top_views)/dds_channel.lef)
top_channel_lib    := $(or $(CHANNEL_LIB),$(top_views)/dds_channel_SS.lib)
top_channel_lib_ff := $(or $(CHANNEL_LIB_FF),$(top_views)/dds_channel_FF.lib)
top_channel_gds    := $(top_views)/dds_channel.gds
top_view_files     := $(top_channel_lef) $(top_channel_lib) $(top_channel_lib_ff) $(top_channel_gds)
top_made_views     := $(if $(filter-out $(wildcard $(top_view_files)),$(top_view_files)),views-dds_channel)
endif
top_lefs := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(top_channel_lef)

# FF Liberty for hold, read from the clock tree on
top_ff_libs := $(subst _SS_,_FF_,$(SS_LIBS))

# ImageMagick, which makes the pictures small
IMAGE_CONVERT ?= convert

# Layout runs of the top use eight threads, and four (TOP_THREADS=4) while
# the partition's flow runs beside them.
TOP_THREADS ?= 8

# Settings handed to the stage scripts
top_env := RUN_DIR=$(top_dir) NETLIST=$(dds_top_NETLIST) SDC=$(SDC_func_dds_top) \
           PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(top_channel_lef) CHANNEL_LIB=$(top_channel_lib) \
           CHANNEL_LIB_FF=$(top_channel_lib_ff) THREADS=$(TOP_THREADS) PNR_HOOKS=$(PNR_HOOKS)

# Every stage reads these
top_inputs := flow/lib/stage.tcl $(top_flow)/setup.tcl $(PNR_HOOKS) $(SS_LIBS) $(top_ff_libs) $(MACRO_LIBS_dds_top) \
              $(top_channel_lib) $(top_channel_lib_ff) $(top_lefs) $(SDC_FILES_dds_top) $(SDC_HELPER) \
              $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
top_targets := $(addprefix $(top_dir)/,floorplan.odb pdn.odb place.odb cts.odb route.odb)
$(top_targets): THREADS := $(TOP_THREADS)

# $(call top_stage,STAGE): runs the stage script, log in logs/STAGE.log
define top_stage
	@$(if $(PNR_RUN),,$(error PNR_RUN, the command line of place and route, is not set in tools/tools.mk))
	@mkdir -p $(top_dir)/logs
	@echo "$(1) dds_top: log in $(top_dir)/logs/$(1).log"
	@$(top_env) $(PNR_RUN) $(top_flow)/$(1).tcl > $(top_dir)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(top_dir)/logs/$(1).log; echo "$(1) dds_top: FAILED"; exit 1; }
	@cat $(top_dir)/reports/$(1).runtime
endef

$(top_placeholder_lef).sha256: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --files $(top_flow)/placeholder_lef.py $(top_partition_def)

$(top_placeholder_lef): $(top_placeholder_lef).sha256
	@$(PYTHON) $(top_flow)/placeholder_lef.py $@ $(if $(top_partition_def),--def $(top_partition_def))

$(top_dir)/floorplan.sha256: FORCE $(dds_top_NETLIST) $(PLATFORM_STAMP) $(top_made_views)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(top_env)' \
	    --files $(top_inputs) $(top_flow)/floorplan.tcl $(dds_top_NETLIST)

$(top_dir)/floorplan.odb $(top_dir)/floorplan.def &: $(top_dir)/floorplan.sha256
	$(call top_stage,floorplan)
	@cat $(top_dir)/reports/floorplan.design

$(top_dir)/pdn.sha256: FORCE $(top_dir)/floorplan.odb
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(top_env)' \
	    --files $(top_inputs) $(top_flow)/pdn.tcl $(top_dir)/floorplan.odb

$(top_dir)/pdn.odb $(top_dir)/pdn.def &: $(top_dir)/pdn.sha256
	$(call top_stage,pdn)

$(top_dir)/place.sha256: FORCE $(top_dir)/pdn.odb
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(top_env)' \
	    --files $(top_inputs) flow/lib/scan.tcl flow/lib/top_scan.tcl $(top_flow)/report.tcl $(top_flow)/place.tcl \
	            $(top_dir)/pdn.odb

$(top_dir)/place.odb $(top_dir)/place.def &: $(top_dir)/place.sha256
	$(call top_stage,place)
	@cat $(top_dir)/reports/place.clocks
	@cat $(top_dir)/reports/place.design

$(top_dir)/cts.sha256: FORCE $(top_dir)/place.odb
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(top_env)' \
	    --files $(top_inputs) $(top_flow)/report.tcl $(top_flow)/cts.tcl $(top_dir)/place.odb

$(top_dir)/cts.odb $(top_dir)/cts.def &: $(top_dir)/cts.sha256
	$(call top_stage,cts)
	@cat $(top_dir)/reports/cts.setup $(top_dir)/reports/cts.hold $(top_dir)/reports/cts.cells

$(top_dir)/route.sha256: FORCE $(top_dir)/cts.odb
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(top_env)' \
	    --files $(top_inputs) $(top_flow)/report.tcl $(top_flow)/route.tcl $(top_dir)/cts.odb \
	            $(PLATFORM_DIR)/rcx_patterns.rules

$(top_dir)/route.odb $(top_dir)/route.def &: $(top_dir)/route.sha256
	$(call top_stage,route)
	@cat $(top_dir)/reports/route.setup $(top_dir)/reports/route.hold $(top_dir)/reports/route.summary

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's SRAMs (the profile SRAM here, the lane SRAMs inside the
# partition) have no layout and stay empty cells, which sign-off takes as
# black boxes. The placeholder partition has none either.
top_cell_gds := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
top_allow_empty := fakeram_256x128|$(MACROS_dds_channel)$(if $(top_channel_gds),,|dds_channel)

$(top_dir)/final.sha256: FORCE $(top_dir)/route.def
	@$(PYTHON) scripts/stamp.py $@ --text '$(top_allow_empty)' \
	    --files flow/lib/merge_gds.py scripts/check_vt.py $(top_dir)/route.def $(top_lefs) \
	            $(top_cell_gds) $(top_channel_gds) $(PLATFORM_DIR)/KLayout/asap7.lyt

$(top_dir)/final.gds: $(top_dir)/final.sha256
	@echo "gds dds_top: log in $(top_dir)/logs/gds.log"
	@$(PYTHON_KLAYOUT) flow/lib/merge_gds.py --def $(top_dir)/route.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(top_lefs),--lef $(lef)) $(foreach gds,$(top_cell_gds) $(top_channel_gds),--gds $(gds)) \
	    --top dds_top --allow-empty '$(top_allow_empty)' -o $@ > $(top_dir)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(top_dir)/logs/gds.log; echo "gds dds_top: FAILED"; exit 1; }
	@grep -v "^Warning: DEF UNITS" $(top_dir)/logs/gds.log
	@$(PYTHON_KLAYOUT) scripts/check_vt.py $(top_dir)/route.def $@

$(top_dir)/place.png: $(top_dir)/place.def flow/lib/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(top_channel_lef) DEF=$< \
	    IMAGE=$@ $(OPENROAD) -exit flow/lib/top_picture.tcl > $(top_dir)/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# Route check and sign-off
# ----------------------------------------------------------------------------
# Router violations, nets without wire and negative slack that the pending
# list does not name fail the route.
CI_STEPS += route-dds_top

check-route-dds_top: $(top_dir)/route.odb
	@$(PYTHON) scripts/check_route.py --name dds_top --pending signoff/pending \
	    --drc $(top_dir)/reports/route_drc.rpt --unrouted $(top_dir)/reports/route.unrouted \
	    --corners $(top_dir)/reports/route.corners

# The whole run takes up to 30 GB with the partition's: run no other sign-off
# beside it.
signoff-dds_top: $(top_dir)/route.def $(top_dir)/final.gds
	signoff run signoff/dds_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_top_full

# The routed picture at 0.48 um a pixel (about 1800 pixels wide), cut to a
# palette of 64 colours so that it stays small enough to commit
$(top_dir)/route.png: $(top_dir)/route.def flow/lib/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(top_channel_lef) DEF=$< \
	    IMAGE=$(top_dir)/route_full.png RESOLUTION=0.48 $(OPENROAD) -exit flow/lib/top_picture.tcl \
	    > $(top_dir)/logs/route_picture.log 2>&1
	$(IMAGE_CONVERT) $(top_dir)/route_full.png -colors 64 PNG8:$@

.PHONY: floorplan-dds_top pdn-dds_top place-dds_top cts-dds_top route-dds_top gds-dds_top picture-dds_top \
        picture-route-dds_top check-route-dds_top signoff-dds_top
floorplan-dds_top: $(top_dir)/floorplan.odb
pdn-dds_top: $(top_dir)/pdn.odb
place-dds_top: $(top_dir)/place.odb
cts-dds_top: $(top_dir)/cts.odb
route-dds_top: check-route-dds_top
gds-dds_top: $(top_dir)/final.gds
picture-dds_top: $(top_dir)/place.png
picture-route-dds_top: $(top_dir)/route.png

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
top_check = $(PYTHON) scripts/check_floorplan_top.py --flow $(top_flow) $(foreach lef,$(top_lefs),--lef $(lef))
top_spoiled_checks := channel width,channels cell-free,profile srams,sample pins,scan pins,chain coverage,chains by domain

.PHONY: check-floorplan-dds_top test-floorplan-dds_top test-channels-dds_top
check-floorplan-dds_top: $(top_dir)/place.def
	$(top_check) --def $<

# A spoiled copy of the placed DEF must fail, and on exactly the checks that
# its changes break.
test-floorplan-dds_top: $(top_dir)/place.def
	@mkdir -p $(BUILD)/test-floorplan-top
	@$(PYTHON) scripts/spoil_floorplan_top.py $< $(BUILD)/test-floorplan-top/bad.def
	@if $(top_check) --def $(BUILD)/test-floorplan-top/bad.def > $(BUILD)/test-floorplan-top/bad.log; then \
	    cat $(BUILD)/test-floorplan-top/bad.log; echo "test-floorplan-dds_top: WRONG: the bad case passed"; exit 1; \
	fi
	@failed="$$(grep '^FAIL' $(BUILD)/test-floorplan-top/bad.log | cut -c7-28 | sed 's/ *$$//' | paste -sd,)"; \
	if [ "$$failed" = "$(top_spoiled_checks)" ]; then \
	    echo "test-floorplan-dds_top: ok: the bad case fails on $$failed"; \
	else \
	    cat $(BUILD)/test-floorplan-top/bad.log; echo "test-floorplan-dds_top: WRONG: failed on $$failed"; exit 1; \
	fi

# $(call top_channel_test,DEF,CHECK,FOLDER): a copy of DEF with every
# channel one M5 pitch wider, 12.024 um on the 11.976 um floorplan, must
# fail CHECK on the channel width alone.
define top_channel_test
	@mkdir -p $(3)
	@$(PYTHON) scripts/spoil_floorplan_top.py $(1) $(3)/channels.def --widen-channels
	@if $(2) --def $(3)/channels.def > $(3)/channels.log; then \
	    cat $(3)/channels.log; echo "$@: WRONG: the wider channels passed"; exit 1; \
	fi
	@failed="$$(grep '^FAIL' $(3)/channels.log | cut -c7-28 | sed 's/ *$$//' | paste -sd,)"; \
	if [ "$$failed" = "channel width" ]; then \
	    grep '^FAIL' $(3)/channels.log; echo "$@: ok: the wider channels fail on $$failed"; \
	else \
	    cat $(3)/channels.log; echo "$@: WRONG: failed on '$$failed'"; exit 1; \
	fi
endef

test-channels-dds_top: $(top_dir)/route.def
	$(call top_channel_test,$<,$(top_check) --routed,$(BUILD)/test-floorplan-top)
