# ============================================================================
# grade.mk : layout stages of the 1.2 GHz top
# ============================================================================

# The grade's top keeps release 1.1's die and pins, so its floorplan, grid,
# placement and routing run the top's stage scripts on the grade's netlist,
# constraints, partition views and folder. Its clock tree is its own.
grade_top_flow  := flow/dds_top_1200

# Clock of the grade's top: the tree builder over every sink as in release
# 1.1, with the hop input registers clocked early (tree), or a designed
# trunk to the partitions' pins beside the tree builder's register tree
# (trunk). The grade's clock record compares the two; the trunk is built in
# a folder of its own.
GRADE_TOP_CLOCK ?= tree
grade_top_dir   := $(BUILD)/dds_top_1200$(if $(filter trunk,$(GRADE_TOP_CLOCK)),_trunk)
grade_top_views := $(grade_channel_views)
grade_top_final := $(grade_top_dir)/trim

# The grade's top is synthesized from the ECO's patched copy of the RTL.
$(dds_top_1200_SYNTH_DIR)/inputs.sha256: $(RTL_F_dds_top_eco)

grade_top_channel_lef    := $(grade_top_views)/dds_channel.lef
grade_top_channel_lib    := $(grade_top_views)/dds_channel_SS.lib
grade_top_channel_lib_ff := $(grade_top_views)/dds_channel_FF.lib
grade_top_channel_gds    := $(grade_top_views)/dds_channel.gds
grade_top_view_files     := $(grade_top_channel_lef) $(grade_top_channel_lib) $(grade_top_channel_lib_ff) \
                            $(grade_top_channel_gds)
grade_top_made_views     := $(if $(filter-out $(wildcard $(grade_top_view_files)),$(grade_top_view_files)),\
                              views-dds_channel_1200)
grade_top_lefs := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(grade_top_channel_lef)

grade_top_env := RUN_DIR=$(grade_top_dir) NETLIST=$(dds_top_1200_NETLIST) SDC=$(SDC_func_dds_top_1200) \
                 PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(grade_top_channel_lef) \
                 CHANNEL_LIB=$(grade_top_channel_lib) CHANNEL_LIB_FF=$(grade_top_channel_lib_ff) \
                 THREADS=$(TOP_THREADS) PNR_HOOKS=$(PNR_HOOKS)

grade_top_inputs := flow/lib/stage.tcl $(top_flow)/setup.tcl $(PNR_HOOKS) $(SS_LIBS) $(top_ff_libs) \
                    $(MACRO_LIBS_dds_top) $(grade_top_channel_lib) $(grade_top_channel_lib_ff) $(grade_top_lefs) \
                    $(SDC_FILES_dds_top_1200) $(SDC_HELPER) \
                    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Script of each stage, and what it sources beside the common inputs
grade_top_script_floorplan := $(top_flow)/floorplan.tcl
grade_top_script_pdn       := $(top_flow)/pdn.tcl
grade_top_script_place     := $(top_flow)/place.tcl
grade_top_script_cts       := $(grade_top_flow)/$(if $(filter trunk,$(GRADE_TOP_CLOCK)),trunk_)cts.tcl
grade_top_script_route     := $(if $(filter trunk,$(GRADE_TOP_CLOCK)),$(grade_top_flow)/trunk_route.tcl,$(top_flow)/route.tcl)
grade_top_sources_place    := flow/lib/scan.tcl flow/lib/top_scan.tcl $(top_flow)/report.tcl
grade_top_sources_cts      := $(top_flow)/report.tcl flow/lib/spares.tcl $(if $(filter trunk,$(GRADE_TOP_CLOCK)),$(grade_top_flow)/balance.tcl)
grade_top_script_trim      := $(grade_top_flow)/trim.tcl
grade_top_sources_trim     := $(top_flow)/report.tcl flow/lib/spares.tcl $(PLATFORM_DIR)/rcx_patterns.rules
grade_top_sources_route    := $(top_flow)/report.tcl $(if $(filter trunk,$(GRADE_TOP_CLOCK)),$(grade_top_flow)/balance.tcl) \
                              $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
grade_top_targets := $(addprefix $(grade_top_dir)/,floorplan.odb pdn.odb place.odb cts.odb route.odb trim.odb)
$(grade_top_targets): THREADS := $(TOP_THREADS)

# $(call grade_top_stage,STAGE): runs the stage script, log in logs/STAGE.log
define grade_top_stage
	@$(if $(PNR_RUN),,$(error PNR_RUN, the command line of place and route, is not set in tools/tools.mk))
	@mkdir -p $(grade_top_dir)/logs
	@echo "$(1) dds_top_1200: log in $(grade_top_dir)/logs/$(1).log"
	@$(grade_top_env) $(PNR_RUN) $(grade_top_script_$(1)) > $(grade_top_dir)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(grade_top_dir)/logs/$(1).log; echo "$(1) dds_top_1200: FAILED"; exit 1; }
	@cat $(grade_top_dir)/reports/$(1).runtime
endef

# $(call grade_top_stamp,STAGE,START): content stamp of a stage
grade_top_stamp = @$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(grade_top_env)' \
    --files $(grade_top_inputs) $(grade_top_script_$(1)) $(grade_top_sources_$(1)) $(2)

$(grade_top_dir)/floorplan.sha256: FORCE $(dds_top_1200_NETLIST) $(PLATFORM_STAMP) $(grade_top_made_views)
	@mkdir -p $(@D)
	$(call grade_top_stamp,floorplan,$(dds_top_1200_NETLIST))

$(grade_top_dir)/floorplan.odb $(grade_top_dir)/floorplan.def &: $(grade_top_dir)/floorplan.sha256
	$(call grade_top_stage,floorplan)
	@cat $(grade_top_dir)/reports/floorplan.design

$(grade_top_dir)/pdn.sha256: FORCE $(grade_top_dir)/floorplan.odb
	$(call grade_top_stamp,pdn,$(grade_top_dir)/floorplan.odb)

$(grade_top_dir)/pdn.odb $(grade_top_dir)/pdn.def &: $(grade_top_dir)/pdn.sha256
	$(call grade_top_stage,pdn)

$(grade_top_dir)/place.sha256: FORCE $(grade_top_dir)/pdn.odb
	$(call grade_top_stamp,place,$(grade_top_dir)/pdn.odb)

$(grade_top_dir)/place.odb $(grade_top_dir)/place.def &: $(grade_top_dir)/place.sha256
	$(call grade_top_stage,place)
	@cat $(grade_top_dir)/reports/place.clocks
	@cat $(grade_top_dir)/reports/place.design

$(grade_top_dir)/cts.sha256: FORCE $(grade_top_dir)/place.odb
	$(call grade_top_stamp,cts,$(grade_top_dir)/place.odb)

$(grade_top_dir)/cts.odb $(grade_top_dir)/cts.def &: $(grade_top_dir)/cts.sha256
	$(call grade_top_stage,cts)
	@cat $(grade_top_dir)/reports/cts.setup $(grade_top_dir)/reports/cts.hold $(grade_top_dir)/reports/cts.cells

$(grade_top_dir)/route.sha256: FORCE $(grade_top_dir)/cts.odb
	$(call grade_top_stamp,route,$(grade_top_dir)/cts.odb)

$(grade_top_dir)/route.odb $(grade_top_dir)/route.def &: $(grade_top_dir)/route.sha256
	$(call grade_top_stage,route)
	@cat $(grade_top_dir)/reports/route.setup $(grade_top_dir)/reports/route.hold $(grade_top_dir)/reports/route.summary

# Hold buffers of the hop inputs resized on extracted wires
$(grade_top_dir)/trim.sha256: FORCE $(grade_top_dir)/route.odb
	$(call grade_top_stamp,trim,$(grade_top_dir)/route.odb)

$(grade_top_final).odb $(grade_top_final).def &: $(grade_top_dir)/trim.sha256
	$(call grade_top_stage,trim)
	@cat $(grade_top_dir)/reports/trim.setup $(grade_top_dir)/reports/trim.hold $(grade_top_dir)/reports/trim.summary

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
grade_top_allow_empty := fakeram_256x128|$(MACROS_dds_channel)

$(grade_top_dir)/final.sha256: FORCE $(grade_top_final).def
	@$(PYTHON) scripts/stamp.py $@ --text '$(grade_top_allow_empty)' \
	    --files flow/lib/merge_gds.py scripts/check_vt.py $(grade_top_final).def $(grade_top_lefs) \
	            $(top_cell_gds) $(grade_top_channel_gds) $(PLATFORM_DIR)/KLayout/asap7.lyt

$(grade_top_dir)/final.gds: $(grade_top_dir)/final.sha256
	@echo "gds dds_top_1200: log in $(grade_top_dir)/logs/gds.log"
	@$(PYTHON_KLAYOUT) flow/lib/merge_gds.py --def $(grade_top_final).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(grade_top_lefs),--lef $(lef)) $(foreach gds,$(top_cell_gds) $(grade_top_channel_gds),--gds $(gds)) \
	    --top dds_top --allow-empty '$(grade_top_allow_empty)' -o $@ > $(grade_top_dir)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(grade_top_dir)/logs/gds.log; echo "gds dds_top_1200: FAILED"; exit 1; }
	@grep -v "^Warning: DEF UNITS" $(grade_top_dir)/logs/gds.log
	@$(PYTHON_KLAYOUT) scripts/check_vt.py $(grade_top_final).def $@

$(grade_top_dir)/place.png: $(grade_top_dir)/place.def flow/lib/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(grade_top_channel_lef) DEF=$< \
	    IMAGE=$@ $(OPENROAD) -exit flow/lib/top_picture.tcl > $(grade_top_dir)/logs/picture.log 2>&1

$(grade_top_dir)/route.png: $(grade_top_final).def flow/lib/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(grade_top_channel_lef) DEF=$< \
	    IMAGE=$(grade_top_dir)/route_full.png RESOLUTION=0.48 $(OPENROAD) -exit flow/lib/top_picture.tcl \
	    > $(grade_top_dir)/logs/route_picture.log 2>&1
	$(IMAGE_CONVERT) $(grade_top_dir)/route_full.png -colors 64 PNG8:$@

# ----------------------------------------------------------------------------
# Route check and sign-off
# ----------------------------------------------------------------------------
CI_GRADE_STEPS += route-dds_top_1200

check-route-dds_top_1200: $(grade_top_final).odb
	@$(PYTHON) scripts/check_route.py --name dds_top_1200 --pending signoff/pending \
	    --drc $(grade_top_dir)/reports/trim_drc.rpt --unrouted $(grade_top_dir)/reports/trim.unrouted \
	    --corners $(grade_top_dir)/reports/trim.corners

# The whole run takes up to 30 GB: run no other sign-off beside it.
signoff-dds_top_1200: $(grade_top_final).def $(grade_top_dir)/final.gds $(dds_top_1200_NETLIST)
	signoff run signoff/dds_top_1200.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_top_1200_full

early-dds_top_1200: $(grade_top_dir)/place.def
	signoff run signoff/dds_top_1200.toml --early $< --out $(SIGNOFF_OUT)/dds_top_1200.early

# The patched bench on the patched RTL at the grade's period, the re-entry
# sweep in the reset_minimum run
bench-dds_top_1200: $(RTL_F_dds_top_eco)
	signoff run signoff/dds_top_1200.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/dds_top_1200.bench

CI_GRADE_STEPS += early-dds_top_1200 bench-dds_top_1200

.PHONY: floorplan-dds_top_1200 pdn-dds_top_1200 place-dds_top_1200 cts-dds_top_1200 route-dds_top_1200 trim-dds_top_1200 \
        gds-dds_top_1200 picture-dds_top_1200 picture-route-dds_top_1200 check-route-dds_top_1200 \
        signoff-dds_top_1200 early-dds_top_1200 bench-dds_top_1200
floorplan-dds_top_1200: $(grade_top_dir)/floorplan.odb
pdn-dds_top_1200: $(grade_top_dir)/pdn.odb
place-dds_top_1200: $(grade_top_dir)/place.odb
cts-dds_top_1200: $(grade_top_dir)/cts.odb
route-dds_top_1200: check-route-dds_top_1200
trim-dds_top_1200: $(grade_top_final).odb
gds-dds_top_1200: $(grade_top_dir)/final.gds
picture-dds_top_1200: $(grade_top_dir)/place.png
picture-route-dds_top_1200: $(grade_top_dir)/route.png
