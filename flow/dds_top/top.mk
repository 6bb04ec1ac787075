# ============================================================================
# top.mk : layout stages of the top
# ============================================================================

top_dir   := $(BUILD)/pnr_top
top_flow  := flow/dds_top
top_views := $(BUILD)/dds_channel/views

# The partition's own views once they exist, else a placeholder abstract and
# the budget view of its ports. The placeholder takes the partition's outline
# and pins from its floorplan when there is one, which is read as it stands
# and never rebuilt from here.
top_placeholder_lef := $(top_dir)/dds_channel_placeholder.lef
top_partition_def   := $(wildcard $(BUILD)/dds_channel/floorplan.def)
top_channel_lef := $(or $(CHANNEL_LEF),$(wildcard $(top_views)/dds_channel.lef),$(top_placeholder_lef))
top_channel_lib := $(or $(CHANNEL_LIB),$(wildcard $(top_views)/dds_channel_SS.lib),$(CHANNEL_BUDGET_LIB))
top_lefs := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(top_channel_lef)

# Settings handed to the stage scripts
top_env := RUN_DIR=$(top_dir) NETLIST=$(dds_top_NETLIST) SDC=$(SDC_func_dds_top) \
           PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(top_channel_lef) CHANNEL_LIB=$(top_channel_lib)

# Every stage reads these
top_inputs := flow/lib/stage.tcl $(top_flow)/setup.tcl $(SS_LIBS) $(MACRO_LIBS_dds_top) \
              $(top_channel_lib) $(top_lefs) $(SDC_FILES_dds_top) $(SDC_HELPER) \
              $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Layout runs of the top are held to four threads.
top_targets := $(top_dir)/floorplan.odb $(top_dir)/pdn.odb $(top_dir)/place.odb
$(top_targets): THREADS := 4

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

$(top_dir)/floorplan.sha256: FORCE $(dds_top_NETLIST) $(PLATFORM_STAMP) $(top_channel_lef) $(top_channel_lib)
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
	    --files $(top_inputs) flow/lib/scan.tcl flow/lib/top_scan.tcl $(top_flow)/place.tcl \
	            $(top_dir)/pdn.odb

$(top_dir)/place.odb $(top_dir)/place.def &: $(top_dir)/place.sha256
	$(call top_stage,place)
	@cat $(top_dir)/reports/place.clocks
	@cat $(top_dir)/reports/place.design

$(top_dir)/place.png: $(top_dir)/place.def flow/lib/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(top_channel_lef) DEF=$< \
	    IMAGE=$@ $(OPENROAD) -exit flow/lib/top_picture.tcl > $(top_dir)/logs/picture.log 2>&1

.PHONY: floorplan-dds_top pdn-dds_top place-dds_top picture-dds_top
floorplan-dds_top: $(top_dir)/floorplan.odb
pdn-dds_top: $(top_dir)/pdn.odb
place-dds_top: $(top_dir)/place.odb
picture-dds_top: $(top_dir)/place.png

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
top_check = $(PYTHON) scripts/check_floorplan_top.py --flow $(top_flow) $(foreach lef,$(top_lefs),--lef $(lef))
top_spoiled_checks := channel width,channels cell-free,profile srams,sample pins,scan pins,chain coverage,chains by domain

.PHONY: check-floorplan-dds_top test-floorplan-dds_top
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
