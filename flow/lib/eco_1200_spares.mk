# ============================================================================
# eco_1200_spares.mk : spare-cell check and tests of ECO 2
# ============================================================================

# The ECO's DEF, used list, chain list and released list are read where
# they stand and never remade from here.
eco2_spares_def      := $(eco2_dir)/route.def
eco2_spares_used     := $(eco2_dir)/reports/eco.spares
eco2_spares_chains   := $(eco2_dir)/reports/scan_chains.json
eco2_spares_released := $(eco2_dir)/reports/eco.released

eco2_spares = $(PYTHON) scripts/check_spares.py --level top $(foreach lef,$(grade_top_lefs),--lef $(lef))

# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------
# The used spares are held to the used-spare rules and every other spare to
# the rules of release 2.1.
.PHONY: check-spares-dds_top_1200_eco
check-spares-dds_top_1200_eco:
	$(eco2_spares) --def $(eco2_spares_def) --used $(eco2_spares_used) --chains $(eco2_spares_chains)

# ----------------------------------------------------------------------------
# Spare tests
# ----------------------------------------------------------------------------
# Each case spoils one of the ECO's DEF, used list or chain list and must
# fail on the targets named with it and on no other. The clear register's
# scan enable goes back to its group's tie-low net, because the scan enable
# net keeps its other loads. The one load of the inverter that feeds the
# overrun register's next-state cone leaves its net. A used gate dropped
# from the list is held to the 2.1 rules and fails on them.
eco2_spares_test := $(BUILD)/test-spares-1200_eco
eco2_spare_cases := tied unloaded unchained listed unlisted
eco2_spare_tests := $(addprefix test-spares-dds_top_1200_eco-,$(eco2_spare_cases))

# The spares that the stage chose and the released pin that it moved to the
# hold term, read from its lists when a case runs
eco2_spare_used  = $(shell awk '/$(1)/ { print $$1 }' $(eco2_spares_used))
eco2_spare_flop  = $(call eco2_spare_used,overrun clear register)
eco2_spare_group = $(firstword $(subst _flop, ,$(eco2_spare_flop)))
eco2_spare_gate  = $(call eco2_spare_used,hold term. inverted)
eco2_spare_load  = $(shell awk '$$1 == "moved" { print $$2, $$3 }' $(eco2_spares_released))
eco2_spare_typo  = $(eco2_spare_group)_nand2

eco2_spoil = $(PYTHON) scripts/spoil_floorplan_top.py

eco2_spare_copy_tied      = $(eco2_spoil) $(eco2_spares_def) $(spare_copy).def \
                            --attach $(eco2_spare_flop) SE $(eco2_spare_group)_tie_low L
eco2_spare_copy_unloaded  = $(eco2_spoil) $(eco2_spares_def) $(spare_copy).def --detach $(eco2_spare_load)
eco2_spare_copy_unchained = $(eco2_spoil) $(eco2_spares_chains) $(spare_copy).json --leave-out $(eco2_spare_flop)
eco2_spare_copy_listed    = { cat $(eco2_spares_used); echo "$(eco2_spare_typo)  overrun flag next state"; } \
                            > $(spare_copy).spares
eco2_spare_copy_unlisted  = awk '$$1 != "$(eco2_spare_gate)"' $(eco2_spares_used) > $(spare_copy).spares

eco2_spare_fails_tied      := used ties
eco2_spare_fails_unloaded  := used loads
eco2_spare_fails_unchained := used chain
eco2_spare_fails_listed    := used list
eco2_spare_fails_unlisted  := ties,no load

.PHONY: test-spares-dds_top_1200_eco $(eco2_spare_tests)
test-spares-dds_top_1200_eco: $(eco2_spare_tests)

# A case checks its own copy where it made one and the ECO's file elsewhere.
$(eco2_spare_tests): spare_case = $(patsubst dds_top_1200_eco-%,%,$*)
$(eco2_spare_tests): spare_copy = $(eco2_spares_test)/$(spare_case)
$(eco2_spare_tests): test-spares-%:
	@mkdir -p $(eco2_spares_test)
	@[ -n "$(eco2_spare_flop)" ] && [ -n "$(eco2_spare_gate)" ] \
	    || { echo "$@: no clear register or hold gate in $(eco2_spares_used)"; exit 1; }
	@[ -n "$(eco2_spare_load)" ] || { echo "$@: no moved pin in $(eco2_spares_released)"; exit 1; }
	@rm -f $(spare_copy).def $(spare_copy).spares $(spare_copy).json
	@$(eco2_spare_copy_$(spare_case))
	@def=$(spare_copy).def; [ -e $$def ] || def=$(eco2_spares_def); \
	used=$(spare_copy).spares; [ -e $$used ] || used=$(eco2_spares_used); \
	chains=$(spare_copy).json; [ -e $$chains ] || chains=$(eco2_spares_chains); \
	if $(eco2_spares) --def $$def --used $$used --chains $$chains > $(spare_copy).log; then \
	    cat $(spare_copy).log; echo "$@: WRONG: the spoiled copy passed"; exit 1; \
	fi
	@failed="$$(grep '^FAIL' $(spare_copy).log | cut -c7-28 | sed 's/ *$$//' | paste -sd,)"; \
	if [ "$$failed" = "$(eco2_spare_fails_$(spare_case))" ]; then \
	    grep '^FAIL' $(spare_copy).log; echo "$@: ok: fails on $$failed"; \
	else \
	    cat $(spare_copy).log; \
	    echo "$@: WRONG: failed on '$$failed', not on '$(eco2_spare_fails_$(spare_case))'"; exit 1; \
	fi
