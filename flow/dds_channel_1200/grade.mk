# ============================================================================
# grade.mk : layout stages of the 1.2 GHz partition
# ============================================================================

# The grade's floorplan holds release 1.1's outline. Its placement adds the
# spare groups, and a fill stage after routing puts decoupling cells in the
# free sites. The clock tree, routing and the views run the partition's
# stage scripts on the grade's netlist, constraints and folder, which leaves
# every released database as it is.
grade_channel_dir   := $(BUILD)/dds_channel_1200
grade_channel_flow  := flow/dds_channel_1200
grade_channel_lefs  := $(channel_lefs)
grade_channel_views := $(grade_channel_dir)/views
grade_channel_final := $(grade_channel_dir)/fill

grade_channel_env := RUN_DIR=$(grade_channel_dir) NETLIST=$(dds_channel_1200_NETLIST) \
                     SDC=$(SDC_func_dds_channel_1200) PLATFORM_DIR=$(PLATFORM_DIR)

grade_channel_inputs := flow/lib/stage.tcl flow/lib/scan.tcl $(channel_flow)/setup.tcl \
                        $(SS_LIBS) $(MACRO_LIBS_dds_channel) $(grade_channel_lefs) \
                        $(SDC_FILES_dds_channel_1200) $(SDC_HELPER) \
                        $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Script of each stage
grade_channel_script_floorplan := $(grade_channel_flow)/floorplan.tcl
grade_channel_script_place     := $(grade_channel_flow)/place.tcl
grade_channel_script_cts       := $(channel_flow)/cts.tcl
grade_channel_script_route     := $(channel_flow)/route.tcl
grade_channel_script_fill      := $(grade_channel_flow)/fill.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call grade_channel_stage,STAGE): runs the stage script, log in logs/STAGE.log
define grade_channel_stage
	@$(if $(PNR_RUN),,$(error PNR_RUN, the command line of place and route, is not set in tools/tools.mk))
	@mkdir -p $(grade_channel_dir)/logs
	@echo "$(1) dds_channel_1200: log in $(grade_channel_dir)/logs/$(1).log"
	@$(grade_channel_env) $(PNR_RUN) $(grade_channel_script_$(1)) > $(grade_channel_dir)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(grade_channel_dir)/logs/$(1).log; echo "$(1) dds_channel_1200: FAILED"; exit 1; }
	@cat $(grade_channel_dir)/reports/$(1).runtime
endef

# $(call grade_channel_stamp,STAGE,INPUTS): content stamp of a stage
grade_channel_stamp = @$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(grade_channel_env)' \
    --files $(grade_channel_inputs) $(grade_channel_script_$(1)) $(2)

$(grade_channel_dir)/floorplan.sha256: FORCE $(dds_channel_1200_NETLIST) $(PLATFORM_STAMP)
	@mkdir -p $(@D)
	$(call grade_channel_stamp,floorplan,$(channel_flow)/pdn.tcl $(dds_channel_1200_NETLIST))

$(grade_channel_dir)/floorplan.odb $(grade_channel_dir)/floorplan.def &: $(grade_channel_dir)/floorplan.sha256
	$(call grade_channel_stage,floorplan)
	@grep '^floorplan:' $(grade_channel_dir)/logs/floorplan.log | head -n 2
	@cat $(grade_channel_dir)/reports/floorplan.design

$(grade_channel_dir)/place.sha256: FORCE $(grade_channel_dir)/floorplan.odb
	$(call grade_channel_stamp,place,flow/lib/spares.tcl $(grade_channel_dir)/floorplan.odb)

$(grade_channel_dir)/place.odb $(grade_channel_dir)/place.def $(grade_channel_dir)/scan_chains.json &: \
        $(grade_channel_dir)/place.sha256
	$(call grade_channel_stage,place)
	@tail -n 6 $(grade_channel_dir)/reports/place.timing
	@cat $(grade_channel_dir)/reports/place.design
	@head -n 6 $(grade_channel_dir)/reports/place.spares

$(grade_channel_dir)/cts.sha256: FORCE $(grade_channel_dir)/place.odb
	$(call grade_channel_stamp,cts,$(channel_corner_libs) $(grade_channel_dir)/place.odb)

$(grade_channel_dir)/cts.odb $(grade_channel_dir)/cts.def &: $(grade_channel_dir)/cts.sha256
	$(call grade_channel_stage,cts)
	@cat $(grade_channel_dir)/reports/cts.corners
	@cat $(grade_channel_dir)/reports/cts.design

$(grade_channel_dir)/route.sha256: FORCE $(grade_channel_dir)/cts.odb
	$(call grade_channel_stamp,route,$(channel_corner_libs) $(grade_channel_dir)/cts.odb $(PLATFORM_DIR)/rcx_patterns.rules)

$(grade_channel_dir)/route.odb $(grade_channel_dir)/route.def &: $(grade_channel_dir)/route.sha256
	$(call grade_channel_stage,route)
	@cat $(grade_channel_dir)/reports/route.corners
	@cat $(grade_channel_dir)/reports/route.design

$(grade_channel_dir)/fill.sha256: FORCE $(grade_channel_dir)/route.odb
	$(call grade_channel_stamp,fill,flow/lib/spares.tcl $(grade_channel_dir)/route.odb)

$(grade_channel_final).odb $(grade_channel_final).def &: $(grade_channel_dir)/fill.sha256
	$(call grade_channel_stage,fill)
	@cat $(grade_channel_dir)/reports/fill.decap
	@head -n 6 $(grade_channel_dir)/reports/fill.spares

# ----------------------------------------------------------------------------
# GDS and views
# ----------------------------------------------------------------------------
$(grade_channel_dir)/final.gds.sha256: FORCE $(grade_channel_final).def
	@$(PYTHON) scripts/stamp.py $@ --text '$(channel_gds_args)' \
	    --files $(channel_flow)/gds.py $(grade_channel_final).def $(grade_channel_lefs) \
	            $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(grade_channel_dir)/final.gds: $(grade_channel_dir)/final.gds.sha256
	@echo "gds dds_channel_1200: log in $(grade_channel_dir)/logs/gds.log"
	@$(PYTHON_KLAYOUT) $(channel_flow)/gds.py --def $(grade_channel_final).def $(channel_gds_args) --out $@ \
	    > $(grade_channel_dir)/logs/gds.log 2>&1 || { cat $(grade_channel_dir)/logs/gds.log; exit 1; }
	@tail -n 1 $(grade_channel_dir)/logs/gds.log
	@$(PYTHON_KLAYOUT) scripts/check_vt.py $@

# One corner a session, from view.sdc with scan_en free and no drivers
grade_channel_view_sdc  := constraints/dds_channel_1200/view.sdc
grade_channel_view_libs := $(foreach corner,SS TT FF,$(grade_channel_views)/dds_channel_$(corner).lib)

$(grade_channel_views)/views.sha256: FORCE $(grade_channel_dir)/route.odb
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(grade_channel_env)' \
	    --files $(grade_channel_inputs) $(subst _SS_,_TT_,$(SS_LIBS)) $(channel_corner_libs) \
	            $(channel_flow)/views.tcl $(grade_channel_dir)/route.odb $(PLATFORM_DIR)/rcx_patterns.rules

$(grade_channel_views)/dds_channel.lef $(grade_channel_view_libs) &: $(grade_channel_views)/views.sha256
	@set -e; for corner in SS TT FF; do \
	    echo "views dds_channel_1200 $$corner: log in $(grade_channel_dir)/logs/views_$$corner.log"; \
	    $(grade_channel_env) SDC=$(grade_channel_view_sdc) VIEW_CORNER=$$corner \
	        $(PNR_RUN) $(channel_flow)/views.tcl > $(grade_channel_dir)/logs/views_$$corner.log 2>&1 \
	        || { tail -n 30 $(grade_channel_dir)/logs/views_$$corner.log; echo "views dds_channel_1200: FAILED"; exit 1; }; \
	    grep '^views:' $(grade_channel_dir)/logs/views_$$corner.log; \
	done

$(grade_channel_views)/dds_channel.gds: $(grade_channel_dir)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Functional arcs of the views against views written with scan_en held at 0
grade_channel_held_views := $(grade_channel_dir)/views_held
grade_channel_held_sdc   := $(grade_channel_held_views)/held.sdc

.PHONY: compare-views-dds_channel_1200
compare-views-dds_channel_1200: $(grade_channel_view_libs)
	@mkdir -p $(grade_channel_held_views)
	@printf 'source %s\nset_case_analysis 0 [get_ports scan_en]\n' $(abspath $(grade_channel_view_sdc)) \
	    > $(grade_channel_held_sdc)
	@set -e; for corner in SS TT FF; do \
	    $(grade_channel_env) SDC=$(grade_channel_held_sdc) VIEW_CORNER=$$corner VIEW_DIR=$(grade_channel_held_views) \
	        $(PNR_RUN) $(channel_flow)/views.tcl > $(grade_channel_held_views)/views_$$corner.log 2>&1 \
	        || { tail -n 30 $(grade_channel_held_views)/views_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/compare_views.py $(grade_channel_held_views)/dds_channel_$$corner.lib \
	        $(grade_channel_views)/dds_channel_$$corner.lib --tolerance 0.5 --new-pins 'scan_en,scan_out*'; \
	done

# ----------------------------------------------------------------------------
# Route check, picture and sign-off
# ----------------------------------------------------------------------------
CI_GRADE_STEPS += route-dds_channel_1200

check-route-dds_channel_1200: $(grade_channel_final).odb
	@$(PYTHON) scripts/check_route.py --name dds_channel_1200 --pending signoff/pending \
	    --drc $(grade_channel_dir)/reports/route.drc --unrouted $(grade_channel_dir)/reports/route.unrouted \
	    --corners $(grade_channel_dir)/reports/route.corners

$(grade_channel_dir)/route.png: $(grade_channel_final).def flow/lib/picture.tcl scripts/bmp_to_png.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(@:.png=.bmp) WIDTH=900 \
	    $(OPENROAD) -exit flow/lib/picture.tcl > $(grade_channel_dir)/logs/route_picture.log 2>&1
	$(PYTHON_KLAYOUT) scripts/bmp_to_png.py $(@:.png=.bmp) $@

# Spare groups highlighted over the final placement, at 0.12 um a pixel
$(grade_channel_dir)/spares.png: $(grade_channel_final).def flow/lib/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(grade_channel_dir)/spares_full.png \
	    RESOLUTION=0.12 AREA="0 0 $(GRADE_CHANNEL_OUTLINE)" $(OPENROAD) -gui -exit flow/lib/spare_picture.tcl \
	    > $(grade_channel_dir)/logs/spare_picture.log 2>&1
	$(IMAGE_CONVERT) $(grade_channel_dir)/spares_full.png -colors 64 PNG8:$@

# The whole run takes about 20 minutes and up to 30 GB.
signoff-dds_channel_1200: $(grade_channel_final).def $(grade_channel_dir)/final.gds
	signoff run signoff/dds_channel_1200.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_channel_1200_full

# Constraints and taps on the placed design
early-dds_channel_1200: $(grade_channel_dir)/place.def
	signoff run signoff/dds_channel_1200.toml --early $< --out $(SIGNOFF_OUT)/dds_channel_1200.early

bench-dds_channel_1200:
	signoff run signoff/dds_channel_1200.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/dds_channel_1200.bench

CI_GRADE_STEPS += early-dds_channel_1200 bench-dds_channel_1200

.PHONY: floorplan-dds_channel_1200 place-dds_channel_1200 cts-dds_channel_1200 route-dds_channel_1200 fill-dds_channel_1200 \
        gds-dds_channel_1200 views-dds_channel_1200 check-route-dds_channel_1200 picture-route-dds_channel_1200 \
        picture-spares-dds_channel_1200 \
        signoff-dds_channel_1200 early-dds_channel_1200 bench-dds_channel_1200
floorplan-dds_channel_1200: $(grade_channel_dir)/floorplan.odb
place-dds_channel_1200: $(grade_channel_dir)/place.odb
cts-dds_channel_1200: $(grade_channel_dir)/cts.odb
route-dds_channel_1200: check-route-dds_channel_1200
fill-dds_channel_1200: $(grade_channel_final).odb
gds-dds_channel_1200: $(grade_channel_dir)/final.gds
views-dds_channel_1200: $(grade_channel_views)/dds_channel.lef $(grade_channel_view_libs) \
                        $(grade_channel_views)/dds_channel.gds
picture-route-dds_channel_1200: $(grade_channel_dir)/route.png
picture-spares-dds_channel_1200: $(grade_channel_dir)/spares.png
