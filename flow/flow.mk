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

# Setup and hold are repaired at SS and FF from here on.
channel_corner_libs := $(subst _SS_,_FF_,$(SS_LIBS))

$(channel_dir)/cts.sha256: FORCE $(channel_dir)/place.odb
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(channel_env)' \
	    --files $(channel_inputs) $(channel_corner_libs) $(channel_flow)/cts.tcl $(channel_dir)/place.odb

$(channel_dir)/cts.odb $(channel_dir)/cts.def &: $(channel_dir)/cts.sha256
	$(call channel_stage,cts)
	@cat $(channel_dir)/reports/cts.corners
	@cat $(channel_dir)/reports/cts.design

$(channel_dir)/route.sha256: FORCE $(channel_dir)/cts.odb
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(channel_env)' \
	    --files $(channel_inputs) $(channel_corner_libs) $(channel_flow)/route.tcl $(channel_dir)/cts.odb \
	            $(PLATFORM_DIR)/rcx_patterns.rules

$(channel_dir)/route.odb $(channel_dir)/route.def &: $(channel_dir)/route.sha256
	$(call channel_stage,route)
	@cat $(channel_dir)/reports/route.corners
	@cat $(channel_dir)/reports/route.design

# ----------------------------------------------------------------------------
# GDS and views
# ----------------------------------------------------------------------------
channel_gds_args := $(foreach lef,$(channel_lefs),--lef $(lef)) \
                    $(foreach vt,R L,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                    $(foreach macro,$(MACROS_dds_channel),--empty $(macro))

$(channel_dir)/final.gds.sha256: FORCE $(channel_dir)/route.def
	@$(PYTHON) scripts/stamp.py $@ --text '$(channel_gds_args)' \
	    --files $(channel_flow)/gds.py $(channel_dir)/route.def $(channel_lefs) \
	            $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(channel_dir)/final.gds: $(channel_dir)/final.gds.sha256
	@echo "gds dds_channel: log in $(channel_dir)/logs/gds.log"
	@$(PYTHON_KLAYOUT) $(channel_flow)/gds.py --def $(channel_dir)/route.def $(channel_gds_args) --out $@ \
	    > $(channel_dir)/logs/gds.log 2>&1 || { cat $(channel_dir)/logs/gds.log; exit 1; }
	@tail -n 1 $(channel_dir)/logs/gds.log
	@$(PYTHON_KLAYOUT) scripts/check_vt.py $@

# The timing views read the functional constraints with scan_en free and no
# input drivers (view.sdc), so that they keep the scan arcs.
channel_views     := $(channel_dir)/views
channel_view_sdc  := constraints/dds_channel/view.sdc
channel_view_libs := $(foreach corner,SS TT FF,$(channel_views)/dds_channel_$(corner).lib)

$(channel_views)/views.sha256: FORCE $(channel_dir)/route.odb
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(channel_env)' \
	    --files $(channel_inputs) $(subst _SS_,_TT_,$(SS_LIBS)) $(channel_corner_libs) \
	            $(channel_flow)/views.tcl $(channel_dir)/route.odb $(PLATFORM_DIR)/rcx_patterns.rules

$(channel_views)/dds_channel.lef $(channel_view_libs) &: $(channel_views)/views.sha256
	@set -e; for corner in SS TT FF; do \
	    echo "views dds_channel $$corner: log in $(channel_dir)/logs/views_$$corner.log"; \
	    $(channel_env) SDC=$(channel_view_sdc) VIEW_CORNER=$$corner \
	        $(PNR_RUN) $(channel_flow)/views.tcl > $(channel_dir)/logs/views_$$corner.log 2>&1 \
	        || { tail -n 30 $(channel_dir)/logs/views_$$corner.log; echo "views dds_channel: FAILED"; exit 1; }; \
	    grep '^views:' $(channel_dir)/logs/views_$$corner.log; \
	done

# Functional arcs of the views against views written with scan_en held at 0,
# as the views were before they kept the scan arcs. Only scan_en and
# scan_out may gain arcs, and no table may move by more than 0.5 ps.
channel_held_views := $(channel_dir)/views_held
channel_held_sdc   := $(channel_held_views)/held.sdc

.PHONY: compare-views-dds_channel test-compare-views
compare-views-dds_channel: $(channel_view_libs)
	@mkdir -p $(channel_held_views)
	@printf 'source %s\nset_case_analysis 0 [get_ports scan_en]\n' $(abspath $(channel_view_sdc)) > $(channel_held_sdc)
	@set -e; for corner in SS TT FF; do \
	    $(channel_env) SDC=$(channel_held_sdc) VIEW_CORNER=$$corner VIEW_DIR=$(channel_held_views) \
	        $(PNR_RUN) $(channel_flow)/views.tcl > $(channel_held_views)/views_$$corner.log 2>&1 \
	        || { tail -n 30 $(channel_held_views)/views_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/compare_views.py $(channel_held_views)/dds_channel_$$corner.lib \
	        $(channel_views)/dds_channel_$$corner.lib --tolerance 0.5 --new-pins 'scan_en,scan_out*'; \
	done

# A table moved by 1 ps must fail.
test-compare-views: $(channel_views)/dds_channel_SS.lib
	@mkdir -p $(channel_held_views)
	@$(PYTHON) - $< $(channel_held_views)/spoiled_SS.lib <<<'import re,sys; t=open(sys.argv[1]).read(); m=re.search(r"values\(\"(-?[0-9.]+)", t); open(sys.argv[2],"w").write(t[:m.start(1)]+"%.2f"%(float(m.group(1))+1.0)+t[m.end(1):])'
	@! $(PYTHON) scripts/compare_views.py $< $(channel_held_views)/spoiled_SS.lib --tolerance 0.5 --new-pins 'scan_en,scan_out*' \
	    || { echo "test-compare-views: a 1 ps change passed"; exit 1; }
	@echo "test-compare-views: a 1 ps change fails, as it must"

CI_STEPS += test-compare-views

$(channel_views)/dds_channel.gds: $(channel_dir)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Route check and picture
# ----------------------------------------------------------------------------
# Router violations, nets without wire and negative slack that the pending
# list does not name fail the route.
CI_STEPS += route-dds_channel

check-route-dds_channel: $(channel_dir)/route.odb
	@$(PYTHON) scripts/check_route.py --name dds_channel --pending signoff/pending \
	    --drc $(channel_dir)/reports/route.drc --unrouted $(channel_dir)/reports/route.unrouted \
	    --corners $(channel_dir)/reports/route.corners

# Drawn as BMP and stored as a palette PNG, which keeps the record's
# picture under 300 KB.
$(channel_dir)/route.png: $(channel_dir)/route.def flow/lib/picture.tcl scripts/bmp_to_png.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(@:.png=.bmp) WIDTH=900 \
	    $(OPENROAD) -exit flow/lib/picture.tcl > $(channel_dir)/logs/route_picture.log 2>&1
	$(PYTHON_KLAYOUT) scripts/bmp_to_png.py $(@:.png=.bmp) $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole run takes about 20 minutes and up to 30 GB, so nothing heavy
# should run beside it.
signoff-dds_channel: $(channel_dir)/route.def $(channel_dir)/final.gds
	signoff run signoff/dds_channel.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_channel_full

.PHONY: floorplan-dds_channel place-dds_channel cts-dds_channel route-dds_channel gds-dds_channel \
        views-dds_channel check-route-dds_channel picture-dds_channel picture-route-dds_channel \
        signoff-dds_channel
floorplan-dds_channel: $(channel_dir)/floorplan.odb
place-dds_channel: $(channel_dir)/place.odb
cts-dds_channel: $(channel_dir)/cts.odb
route-dds_channel: check-route-dds_channel
gds-dds_channel: $(channel_dir)/final.gds
views-dds_channel: $(channel_views)/dds_channel.lef $(channel_view_libs) $(channel_views)/dds_channel.gds
picture-dds_channel: $(channel_dir)/place.png
picture-route-dds_channel: $(channel_dir)/route.png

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
