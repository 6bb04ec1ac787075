# ============================================================================
# classes_tops.mk : slack by path class of every top
# ============================================================================

# The worst path of each class in func mode, setup at SS and hold at FF, of
# each top's routed database on its sign-off run's parasitics, for the run
# records. Databases and runs are read where they stand, so a missing file
# fails the level's session.
classes_tops_dir := $(BUILD)/classes_tops
classes_tops     := dds_top dds_top_eco dds_top_1200 dds_top_1200_eco

classes_db_dds_top           := $(BUILD)/dds_top/route.odb
classes_db_dds_top_eco       := $(BUILD)/dds_top_eco/route.odb
classes_db_dds_top_1200      := $(BUILD)/dds_top_1200/trim.odb
classes_db_dds_top_1200_eco  := $(BUILD)/dds_top_1200_eco/route.odb
classes_run_dds_top          := $(BUILD)/signoff_top_full
classes_run_dds_top_eco      := $(BUILD)/signoff_eco_full
classes_run_dds_top_1200     := $(BUILD)/signoff_top_1200_full
classes_run_dds_top_1200_eco := $(BUILD)/signoff_top_1200_eco_full
classes_sdc_dds_top          := constraints/dds_top/func.sdc
classes_sdc_dds_top_eco      := constraints/dds_top/func.sdc
classes_sdc_dds_top_1200     := constraints/dds_top_1200/func.sdc
classes_sdc_dds_top_1200_eco := constraints/dds_top_1200/func.sdc
classes_views_dds_top          := $(BUILD)/dds_channel/views
classes_views_dds_top_eco      := $(BUILD)/dds_channel/views
classes_views_dds_top_1200     := $(BUILD)/dds_channel_1200/views
classes_views_dds_top_1200_eco := $(BUILD)/dds_channel_1200/views

# $(call classes_top,LEVEL,CORNER,CHECK)
define classes_top
echo "classes: $(1) $(3) at $(2)"; \
for file in $(classes_db_$(1)) $(classes_run_$(1))/parasitics/$(2).spef $(classes_views_$(1))/dds_channel_$(2).lib; do \
    [ -r $$file ] || { echo "classes $(1): missing $$file"; exit 1; }; \
done; \
PROJECTION_LEVEL=dds_top PROJECTION_CHECK=$(3) PROJECTION_LOSSES=none \
PROJECTION_OUT=$(classes_tops_dir)/$(1)_$(3).tsv \
PROJECTION_LIBS="$(strip $(call flat_libs,$(2)) $(classes_views_$(1))/dds_channel_$(2).lib)" \
PROJECTION_DB=$(classes_db_$(1)) PROJECTION_SPEF=$(classes_run_$(1))/parasitics/$(2).spef \
PROJECTION_SDC=$(classes_sdc_$(1)) \
    $(PNR_RUN) scripts/grade_projection.tcl > $(classes_tops_dir)/$(1)_$(3).log 2>&1 \
    || { tail -n 20 $(classes_tops_dir)/$(1)_$(3).log; echo "classes $(1) $(3): FAILED"; exit 1; };
endef

.PHONY: classes-tops
classes-tops: THREADS := $(FLAT_THREADS)
classes-tops: $(flat_gate_libs)
	@mkdir -p $(classes_tops_dir)
	@$(foreach level,$(classes_tops),$(call classes_top,$(level),SS,setup) $(call classes_top,$(level),FF,hold))
	@for file in $(classes_tops_dir)/*.tsv; do echo "== $$(basename $$file .tsv)"; \
	    column -t -s "$$(printf '\t')" $$file; done > $(classes_tops_dir)/classes.txt
	@echo "classes-tops: $(classes_tops_dir)/classes.txt"
