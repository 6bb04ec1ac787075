# ============================================================================
# flow.mk : layout stages of the channel partition
# ============================================================================

channel_dir   := $(BUILD)/dds_channel
channel_flow  := flow/dds_channel
channel_cases := tests/cases/floorplan
channel_lefs  := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_dds_channel)

# Settings handed to the stage scripts
channel_env := RUN_DIR=$(channel_dir) NETLIST=$(dds_channel_NETLIST) \
               SDC=$(SDC_func_dds_channel) PLATFORM_DIR=$(PLATFORM_DIR)

# Every stage reads these
channel_inputs := flow/lib/stage.tcl flow/lib/scan.tcl $(channel_flow)/setup.tcl \
                  $(SS_LIBS) $(MACRO_LIBS_dds_channel) $(channel_lefs) \
                  $(SDC_FILES_dds_channel) $(SDC_HELPER) \
                  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call channel_stage,STAGE): runs the stage script, log in logs/STAGE.log
define channel_stage
	@$(if $(PNR_RUN),,$(error PNR_RUN, the command line of place and route, is not set in tools/tools.mk))
	@mkdir -p $(channel_dir)/logs
	@echo "$(1) dds_channel: log in $(channel_dir)/logs/$(1).log"
	@$(channel_env) $(PNR_RUN) $(channel_flow)/$(1).tcl > $(channel_dir)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(channel_dir)/logs/$(1).log; echo "$(1) dds_channel: FAILED"; exit 1; }
	@cat $(channel_dir)/reports/$(1).runtime
endef

$(channel_dir)/floorplan.sha256: FORCE $(dds_channel_NETLIST) $(PLATFORM_STAMP)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(channel_env)' \
	    --files $(channel_inputs) $(channel_flow)/floorplan.tcl $(channel_flow)/pdn.tcl \
	            $(dds_channel_NETLIST)

$(channel_dir)/floorplan.odb $(channel_dir)/floorplan.def &: $(channel_dir)/floorplan.sha256
	$(call channel_stage,floorplan)
	@cat $(channel_dir)/reports/floorplan.design

$(channel_dir)/place.sha256: FORCE $(channel_dir)/floorplan.odb
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(channel_env)' \
	    --files $(channel_inputs) $(channel_flow)/place.tcl $(channel_dir)/floorplan.odb

$(channel_dir)/place.odb $(channel_dir)/place.def $(channel_dir)/scan_chains.json &: $(channel_dir)/place.sha256
	$(call channel_stage,place)
	@tail -n 6 $(channel_dir)/reports/place.timing
	@cat $(channel_dir)/reports/place.design

$(channel_dir)/place.png: $(channel_dir)/place.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ \
	    $(OPENROAD) -exit flow/lib/picture.tcl > $(channel_dir)/logs/picture.log 2>&1

.PHONY: floorplan-dds_channel place-dds_channel picture-dds_channel
floorplan-dds_channel: $(channel_dir)/floorplan.odb
place-dds_channel: $(channel_dir)/place.odb
picture-dds_channel: $(channel_dir)/place.png

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
channel_check = $(PYTHON) scripts/check_floorplan.py --flow $(channel_flow) \
                $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_dds_channel),--lef $(lef))

CI_STEPS += test-floorplan

.PHONY: check-floorplan-dds_channel test-floorplan
check-floorplan-dds_channel: $(channel_dir)/place.def $(channel_dir)/floorplan.def $(channel_dir)/scan_chains.json
	$(channel_check) --def $(channel_dir)/place.def --floorplan $(channel_dir)/floorplan.def \
	    --chains $(channel_dir)/scan_chains.json

# The bad case must fail, and on exactly the checks that it breaks.
test-floorplan: $(PLATFORM_STAMP)
	@mkdir -p $(BUILD)/test-floorplan
	@if $(channel_check) --def $(channel_cases)/bad.def --floorplan $(channel_cases)/bad.def \
	        --chains $(channel_cases)/bad_chains.json > $(BUILD)/test-floorplan/bad.log; then \
	    cat $(BUILD)/test-floorplan/bad.log; echo "test-floorplan: WRONG: the bad case passed"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/test-floorplan/bad.log | cut -c7-28 | sed 's/ *$$//' \
	    > $(BUILD)/test-floorplan/failed.txt
	@if diff $(channel_cases)/bad.expected $(BUILD)/test-floorplan/failed.txt; then \
	    echo "test-floorplan: ok: the bad case fails on $$(paste -sd, $(channel_cases)/bad.expected)"; \
	else \
	    cat $(BUILD)/test-floorplan/bad.log; echo "test-floorplan: WRONG: other checks failed"; exit 1; \
	fi
