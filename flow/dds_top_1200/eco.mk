# ============================================================================
# eco.mk : ECO 2, hop overrun clear, on the grade's routed top
# ============================================================================

eco2_dir     := $(BUILD)/dds_top_1200_eco
eco2_patches := $(eco_patches) eco/overrun_clear_rtl.patch eco/overrun_clear_tb.patch $(release_fall_patch)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A copy of rtl/ and tb/ with ECO 1's patches, ECO 2's and the bench's
# fabric release rounds applied, and the top's file list pointed at the copy
$(ECO2_SRC)/src.sha256: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --files $(eco_released_sources) $(eco2_patches)

$(RTL_F_dds_top_1200_eco): $(ECO2_SRC)/src.sha256
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	@cp -r rtl tb $(ECO2_SRC)/
	@set -e; for patch in $(eco2_patches); do \
	    echo "eco2: $$patch"; patch -p1 -d $(ECO2_SRC) < $$patch | sed 's/^/    /'; \
	done
	@sed 's|^rtl/|$(ECO2_SRC)/rtl/|' $(RTL_F_dds_top) > $@

$(dds_top_1200_eco_SYNTH_DIR)/inputs.sha256: $(RTL_F_dds_top_1200_eco)

.PHONY: eco2-sources
eco2-sources: $(RTL_F_dds_top_1200_eco)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# Reads the grade top's routed and trimmed database in place and writes the
# changed one, as route.odb and route.def, to its own folder.
eco2_env := $(grade_top_env) ECO_DIR=$(eco2_dir)

$(eco2_dir)/route.odb: THREADS := $(TOP_THREADS)

$(eco2_dir)/route.sha256: FORCE $(grade_top_final).odb
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(eco2_env)' \
	    --files $(grade_top_inputs) $(top_flow)/report.tcl flow/lib/spares.tcl $(grade_top_flow)/eco.tcl \
	            $(grade_top_final).odb $(PLATFORM_DIR)/rcx_patterns.rules

$(eco2_dir)/route.odb $(eco2_dir)/route.def &: $(eco2_dir)/route.sha256
	@$(if $(PNR_RUN),,$(error PNR_RUN, the command line of place and route, is not set in tools/tools.mk))
	@mkdir -p $(eco2_dir)/logs
	@echo "eco dds_top_1200: log in $(eco2_dir)/logs/eco.log"
	@$(eco2_env) $(PNR_RUN) $(grade_top_flow)/eco.tcl > $(eco2_dir)/logs/eco.log 2>&1 \
	    || { tail -n 30 $(eco2_dir)/logs/eco.log; echo "eco dds_top_1200: FAILED"; exit 1; }
	@cat $(eco2_dir)/reports/route.runtime $(eco2_dir)/reports/eco.summary
	@paste $(eco2_dir)/reports/eco_start.corners $(eco2_dir)/reports/eco.corners | \
	    awk '{ printf "%-3s %-6s %8.1f ps before, %8.1f ps after\n", $$1, $$2, $$4, $$12 }'

# Chain files with the clear register stitched in
$(eco2_dir)/reports/scan_chains.json $(eco2_dir)/reports/scan_domains.json &: $(eco2_dir)/route.odb \
        scripts/insert_chain_flop.py $(grade_top_dir)/reports/scan_chains.json $(grade_top_dir)/reports/scan_domains.json
	@$(PYTHON) scripts/insert_chain_flop.py --chains $(grade_top_dir)/reports/scan_chains.json \
	    --domains $(grade_top_dir)/reports/scan_domains.json --stitch $(eco2_dir)/reports/eco.chain \
	    --out-chains $(eco2_dir)/reports/scan_chains.json --out-domains $(eco2_dir)/reports/scan_domains.json

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(eco2_dir)/final.sha256: FORCE $(eco2_dir)/route.def
	@$(PYTHON) scripts/stamp.py $@ --text '$(grade_top_allow_empty)' \
	    --files flow/lib/merge_gds.py scripts/check_vt.py $(eco2_dir)/route.def $(grade_top_lefs) \
	            $(top_cell_gds) $(grade_top_channel_gds) $(PLATFORM_DIR)/KLayout/asap7.lyt

$(eco2_dir)/final.gds: $(eco2_dir)/final.sha256
	@echo "gds dds_top_1200_eco: log in $(eco2_dir)/logs/gds.log"
	@$(PYTHON_KLAYOUT) flow/lib/merge_gds.py --def $(eco2_dir)/route.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(grade_top_lefs),--lef $(lef)) $(foreach gds,$(top_cell_gds) $(grade_top_channel_gds),--gds $(gds)) \
	    --top dds_top --allow-empty '$(grade_top_allow_empty)' -o $@ > $(eco2_dir)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(eco2_dir)/logs/gds.log; echo "gds dds_top_1200_eco: FAILED"; exit 1; }
	@grep -v "^Warning: DEF UNITS" $(eco2_dir)/logs/gds.log
	@$(PYTHON_KLAYOUT) scripts/check_vt.py $(eco2_dir)/route.def $@

# Picture of the patch area at 0.05 um a pixel, used spares highlighted.
# The stage writes the box, the list of used spares and the released nets
# that they tap.
$(eco2_dir)/patch.png: $(eco2_dir)/route.def flow/lib/patch_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(grade_top_channel_lef) DEF=$< \
	    IMAGE=$(eco2_dir)/patch_full.png RESOLUTION=0.05 AREA="$$(cat $(eco2_dir)/reports/eco.area)" \
	    CELLS="$$(awk '!/^#/ { print $$1 }' $(eco2_dir)/reports/eco.spares | paste -sd' ')" \
	    NETS="eco2_* $$(awk '$$1 ~ /^(tap|address|flag)$$/ { print $$4 }' $(eco2_dir)/reports/eco.released | paste -sd' ')" \
	    $(OPENROAD) -gui -exit flow/lib/patch_picture.tcl > $(eco2_dir)/logs/patch_picture.log 2>&1
	$(IMAGE_CONVERT) $(eco2_dir)/patch_full.png -colors 64 PNG8:$@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Router violations, nets without wire and negative slack that the pending
# list does not name fail the ECO's route.
check-route-dds_top_1200_eco: $(eco2_dir)/route.odb
	@$(PYTHON) scripts/check_route.py --name dds_top_1200_eco --pending signoff/pending \
	    --drc $(eco2_dir)/reports/eco_drc.rpt --unrouted $(eco2_dir)/reports/eco.unrouted \
	    --corners $(eco2_dir)/reports/eco.corners

# Wiring changed only on M1 to M5 and their vias, against the trimmed DEF. A
# copy with one M6 wire of a released net moved must fail on M6 alone.
ECO2_MAX_LAYER := M5
eco2_layers_test := $(eco2_dir)/test-layers

check-layers-dds_top_1200_eco: $(eco2_dir)/route.def
	@$(PYTHON) scripts/compare_layers.py $(grade_top_final).def $< --max-layer $(ECO2_MAX_LAYER) \
	    --report $(eco2_dir)/reports/eco.layers

test-layers-dds_top_1200_eco: $(eco2_dir)/route.def
	@mkdir -p $(eco2_layers_test)
	@awk '!done && /^ *NEW M6 \( [0-9]+ [0-9]+ \) \( / { $$4 += 4; done = 1 } { print } END { exit !done }' \
	    $< > $(eco2_layers_test)/moved_m6.def
	@if $(PYTHON) scripts/compare_layers.py $(grade_top_final).def $(eco2_layers_test)/moved_m6.def \
	        --max-layer $(ECO2_MAX_LAYER) > $(eco2_layers_test)/moved_m6.log; then \
	    cat $(eco2_layers_test)/moved_m6.log; echo "$@: WRONG: the moved M6 wire passed"; exit 1; \
	fi
	@failed="$$(grep '^FAIL' $(eco2_layers_test)/moved_m6.log | cut -d: -f1 | cut -c7- | paste -sd,)"; \
	if [ "$$failed" = "M6" ]; then \
	    grep '^FAIL' $(eco2_layers_test)/moved_m6.log; echo "$@: ok: the moved wire fails on $$failed"; \
	else \
	    cat $(eco2_layers_test)/moved_m6.log; echo "$@: WRONG: failed on '$$failed'"; exit 1; \
	fi

# The whole run takes up to 30 GB: run no other sign-off beside it.
signoff-dds_top_1200_eco: $(eco2_dir)/route.def $(eco2_dir)/final.gds $(dds_top_1200_eco_NETLIST) \
        $(eco2_dir)/reports/scan_chains.json
	signoff run signoff/dds_top_1200_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_top_1200_eco_full

.PHONY: route-dds_top_1200_eco gds-dds_top_1200_eco picture-eco-dds_top_1200 check-route-dds_top_1200_eco \
        check-layers-dds_top_1200_eco test-layers-dds_top_1200_eco signoff-dds_top_1200_eco eco-dds_top_1200
eco-dds_top_1200: $(eco2_dir)/final.gds $(eco2_dir)/reports/scan_chains.json $(dds_top_1200_eco_NETLIST)
route-dds_top_1200_eco: check-route-dds_top_1200_eco check-layers-dds_top_1200_eco $(eco2_dir)/reports/scan_chains.json
gds-dds_top_1200_eco: $(eco2_dir)/final.gds
picture-eco-dds_top_1200: $(eco2_dir)/patch.png
