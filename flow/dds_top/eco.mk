# ============================================================================
# eco.mk : ECO 1, core reset re-entry, on the routed top
# ============================================================================

eco_dir     := $(BUILD)/dds_top_eco
eco_patches := eco/reset_reentry_rtl.patch eco/reset_reentry_tb.patch

# The bench's fabric release rounds, applied after the ECOs' bench patches
# in every copy
release_fall_patch := eco/release_fall_tb.patch

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A copy of rtl/ and tb/ with the patches applied, and the top's file list
# pointed at the copy
eco_released_sources := $(sort $(wildcard rtl/*.f rtl/*/*.sv tb/*.sv tb/*/*.sv))

$(ECO_SRC)/src.sha256: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --files $(eco_released_sources) $(eco_patches) $(release_fall_patch)

$(RTL_F_dds_top_eco): $(ECO_SRC)/src.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@set -e; for patch in $(eco_patches) $(release_fall_patch); do \
	    echo "eco: $$patch"; patch -p1 -d $(ECO_SRC) < $$patch | sed 's/^/    /'; \
	done
	@sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(RTL_F_dds_top) > $@

$(dds_top_eco_SYNTH_DIR)/inputs.sha256: $(RTL_F_dds_top_eco)

.PHONY: eco-sources
eco-sources: $(RTL_F_dds_top_eco)

# Bench of the released top, with the fabric release rounds alone
base_bench_dir := $(BUILD)/dds_top/bench
base_bench_tb  := $(base_bench_dir)/tb/dds_top_tb.sv

$(base_bench_dir)/bench.sha256: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --files tb/dds_top_tb.sv $(release_fall_patch)

$(base_bench_tb): $(base_bench_dir)/bench.sha256
	@rm -rf $(base_bench_dir)/tb && mkdir -p $(base_bench_dir)/tb
	@cp tb/dds_top_tb.sv $(base_bench_dir)/tb/
	@echo "bench dds_top: $(release_fall_patch)"
	@patch -p1 -d $(base_bench_dir) < $(release_fall_patch) | sed 's/^/    /'

.PHONY: bench-sources
bench-sources: $(base_bench_tb)
bench-dds_top mutants-dds_top signoff-dds_top: $(base_bench_tb)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# Reads the released top's routed database in place and writes the changed
# one, as route.odb and route.def, to its own folder.
eco_env := $(top_env) ECO_DIR=$(eco_dir)

$(eco_dir)/route.odb: THREADS := $(TOP_THREADS)

$(eco_dir)/route.sha256: FORCE $(top_dir)/route.odb
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text '$(PNR_VERSION) $(PNR_RUN) $(eco_env)' \
	    --files $(top_inputs) $(top_flow)/report.tcl $(top_flow)/eco.tcl $(top_dir)/route.odb \
	            $(PLATFORM_DIR)/rcx_patterns.rules

$(eco_dir)/route.odb $(eco_dir)/route.def &: $(eco_dir)/route.sha256
	@$(if $(PNR_RUN),,$(error PNR_RUN, the command line of place and route, is not set in tools/tools.mk))
	@mkdir -p $(eco_dir)/logs
	@echo "eco dds_top: log in $(eco_dir)/logs/eco.log"
	@$(eco_env) $(PNR_RUN) $(top_flow)/eco.tcl > $(eco_dir)/logs/eco.log 2>&1 \
	    || { tail -n 30 $(eco_dir)/logs/eco.log; echo "eco dds_top: FAILED"; exit 1; }
	@cat $(eco_dir)/reports/route.runtime $(eco_dir)/reports/eco.summary
	@paste $(eco_dir)/reports/eco_start.corners $(eco_dir)/reports/eco.corners | \
	    awk '{ printf "%-3s %-6s %8.1f ps before, %8.1f ps after\n", $$1, $$2, $$4, $$12 }'

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(eco_dir)/final.sha256: FORCE $(eco_dir)/route.def
	@$(PYTHON) scripts/stamp.py $@ --text '$(top_allow_empty)' \
	    --files flow/lib/merge_gds.py scripts/check_vt.py $(eco_dir)/route.def $(top_lefs) \
	            $(top_cell_gds) $(top_channel_gds) $(PLATFORM_DIR)/KLayout/asap7.lyt

$(eco_dir)/final.gds: $(eco_dir)/final.sha256
	@echo "gds dds_top_eco: log in $(eco_dir)/logs/gds.log"
	@$(PYTHON_KLAYOUT) flow/lib/merge_gds.py --def $(eco_dir)/route.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(top_lefs),--lef $(lef)) $(foreach gds,$(top_cell_gds) $(top_channel_gds),--gds $(gds)) \
	    --top dds_top --allow-empty '$(top_allow_empty)' -o $@ > $(eco_dir)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(eco_dir)/logs/gds.log; echo "gds dds_top_eco: FAILED"; exit 1; }
	@grep -v "^Warning: DEF UNITS" $(eco_dir)/logs/gds.log
	@$(PYTHON_KLAYOUT) scripts/check_vt.py $(eco_dir)/route.def $@

# Picture of the patch area at 0.05 um a pixel, new cells highlighted
$(eco_dir)/patch.png: $(eco_dir)/route.def flow/lib/patch_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(top_channel_lef) DEF=$< \
	    IMAGE=$(eco_dir)/patch_full.png RESOLUTION=0.05 AREA="384 43 431 60" CELLS='eco1_*' \
	    $(OPENROAD) -gui -exit flow/lib/patch_picture.tcl > $(eco_dir)/logs/patch_picture.log 2>&1
	$(IMAGE_CONVERT) $(eco_dir)/patch_full.png -colors 64 PNG8:$@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Router violations, nets without wire and negative slack that the pending
# list does not name fail the ECO's route.
check-route-dds_top_eco: $(eco_dir)/route.odb
	@$(PYTHON) scripts/check_route.py --name dds_top_eco --pending signoff/pending \
	    --drc $(eco_dir)/reports/eco_drc.rpt --unrouted $(eco_dir)/reports/eco.unrouted \
	    --corners $(eco_dir)/reports/eco.corners

# Floorplan, pin and scan targets on the ECO's routed DEF. Each spoiled copy
# must fail on exactly the checks that its changes break.
check-floorplan-dds_top_eco: $(eco_dir)/route.def
	$(top_check) --routed --def $<

test-floorplan-dds_top_eco: $(eco_dir)/route.def
	@mkdir -p $(eco_dir)/test-floorplan
	@$(PYTHON) scripts/spoil_floorplan_top.py $< $(eco_dir)/test-floorplan/bad.def
	@if $(top_check) --routed --def $(eco_dir)/test-floorplan/bad.def > $(eco_dir)/test-floorplan/bad.log; then \
	    cat $(eco_dir)/test-floorplan/bad.log; echo "test-floorplan-dds_top_eco: WRONG: the bad case passed"; exit 1; \
	fi
	@failed="$$(grep '^FAIL' $(eco_dir)/test-floorplan/bad.log | cut -c7-28 | sed 's/ *$$//' | paste -sd,)"; \
	if [ "$$failed" = "$(top_spoiled_checks)" ]; then \
	    echo "test-floorplan-dds_top_eco: ok: the bad case fails on $$failed"; \
	else \
	    cat $(eco_dir)/test-floorplan/bad.log; echo "test-floorplan-dds_top_eco: WRONG: failed on $$failed"; exit 1; \
	fi

test-channels-dds_top_eco: $(eco_dir)/route.def
	$(call top_channel_test,$<,$(top_check) --routed,$(eco_dir)/test-floorplan)

# The patched bench on the patched RTL, the re-entry sweep in the
# reset_minimum run
bench-dds_top_eco: $(RTL_F_dds_top_eco)
	signoff run signoff/dds_top_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/dds_top_eco.bench

# The patched bench on the released RTL, where the reset_minimum run with the
# re-entry sweep must fail. The configuration and design file are copies
# that name rtl/ in place of the patched copy.
eco_released_dir := $(BUILD)/dds_top_eco/released
eco_reentry_run  := test=reset_minimum,reentry,verilator+rand+reset+2,verilator+seed+5

reentry-on-released: $(RTL_F_dds_top_eco)
	@rm -rf $(eco_released_dir) && mkdir -p $(eco_released_dir)
	@sed 's|"$(ECO_SRC)/rtl/|"rtl/|' designs/dds_top_eco.json > $(eco_released_dir)/released.json
	@sed 's|^design *=.*|design  = "$(eco_released_dir)/released.json"|' signoff/dds_top_eco.toml \
	    > $(eco_released_dir)/released.toml
	@signoff run $(eco_released_dir)/released.toml --only bench --out $(eco_released_dir)/run \
	    > $(eco_released_dir)/run.log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR) ' $(eco_released_dir)/run.log || true
	@log=$(eco_released_dir)/run/bench/run.$(eco_reentry_run).log; \
	if [ ! -f $$log ]; then echo "reentry-on-released: the re-entry run did not run"; exit 1; fi; \
	if grep -q '^BENCH PASS' $$log; then \
	    echo "reentry-on-released: WRONG: the re-entry run passed on the released RTL"; exit 1; fi; \
	grep -c '^ERROR' $$log | sed 's/^/reentry-on-released: failing lines on the released RTL: /'; \
	grep -m 20 '^ERROR' $$log; grep 'BENCH FAIL' $$log

# The whole run takes up to 30 GB with the partition's: run no other sign-off
# beside it.
signoff-dds_top_eco: $(eco_dir)/route.def $(eco_dir)/final.gds $(dds_top_eco_NETLIST)
	signoff run signoff/dds_top_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco_full

.PHONY: eco-dds_top route-dds_top_eco gds-dds_top_eco picture-eco-dds_top check-route-dds_top_eco \
        check-floorplan-dds_top_eco test-floorplan-dds_top_eco test-channels-dds_top_eco bench-dds_top_eco \
        reentry-on-released signoff-dds_top_eco
eco-dds_top: $(eco_dir)/final.gds $(dds_top_eco_NETLIST)
route-dds_top_eco: check-route-dds_top_eco
gds-dds_top_eco: $(eco_dir)/final.gds
picture-eco-dds_top: $(eco_dir)/patch.png

CI_STEPS += route-dds_top_eco bench-dds_top_eco check-floorplan-dds_top_eco test-floorplan-dds_top_eco \
            test-channels-dds_top_eco
