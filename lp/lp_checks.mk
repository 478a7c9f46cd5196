# BENCH AND EARLY CHECKS
# The locked bench with the ECO's bench patch on the level's RTL, the base constraints on its placed layout,
# and the floorplan check with the level's settings.
LP_FLOORPLAN_SETTINGS = --settings flow/settings.tcl $(LP_SETTINGS)

.PHONY: lp-bench lp-early lp-check

lp-bench: $(LP_DESIGN) $(POWER_VIEWS)
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(LP_DIR)/signoff/bench

lp-early: $(LP_FLOW)/2_place.odb $(LP_DESIGN) $(POWER_VIEWS)
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_CORES) --early $(LP_FLOW)/2_place.def \
	--out $(LP_DIR)/signoff/early

lp-check: $(LP_FLOW)/2_place.odb
	python3 scripts/check_floorplan.py $(LP_FLOW)/2_place.def $(LP_FLOORPLAN_SETTINGS) --stage place \
	--spares $(LP_FLOW)/2_place_spares.tsv --platform $(PLATFORM_DIR)

# PATH CAUSES
LP_SPEF = $(LP_DIR)/extract/6_final.spef
$(eval $(call final_extraction,$(LP_SPEF),$(LP_FLOW)/6_final))
$(eval $(call path_causes,lp-causes-place,$(LP_FLOW)/2_place_unrepaired.def,,slow,setup,$(SDC_FUNC),$(SDC_FILES),$(LP_DIR)/causes/place))
$(eval $(call path_causes,lp-causes-setup,$(LP_FLOW)/6_final.def,$(LP_SPEF),slow,setup,$(SDC_FUNC),$(SDC_FILES),$(LP_DIR)/causes/setup))
$(eval $(call path_causes,lp-causes-hold,$(LP_FLOW)/6_final.def,$(LP_SPEF),fast,hold,$(SDC_FUNC),$(SDC_FILES),$(LP_DIR)/causes/hold))

# CLOCK SKEW
# The project's skew report on the level's final layout, with sign-off's arrivals from LP_SKEW_SIGNOFF.
LP_SKEW_SIGNOFF ?= build/signoff/hxe-lp

.PHONY: lp-clock-skew

lp-clock-skew: $(LP_SPEF)
	$(MAKE) clock-skew SKEW_STAGE=$(LP_FLOW)/6_final SKEW_SPEF=$(LP_SPEF) SKEW_DIR=$(LP_DIR)/skew \
	SKEW_SIGNOFF=$(LP_SKEW_SIGNOFF) SKEW_PLACE=$(LP_FLOW)/2_place.odb SKEW_SDC=$(SDC_FUNC) \
	SKEW_SDC_FILES="$(SDC_FILES)" SKEW_SETTINGS=$(LP_SETTINGS)

# OWN CHECKS ON THE LEVEL
# The floorplan check on the ECO stage's output and the final layout, with the level's slice bands and spare
# cells, the scan shift through every chain of the final netlist, which holds the gates' test enables, the
# reset check on the gated RTL and its synthesis, and the SLVT share by unit. The level's frame is the speed
# grade's file, held by grade-frame-check. Its planned size is release 1.3's.
LP_CHECKS = $(LP_DIR)/checks
LP_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(LP_FLOORPLAN_SETTINGS) --stage final \
	--slices $(LP_FLOW)/2_place_slices.tsv --spares $(LP_FLOW)/2_place_spares.tsv --cells $(PLANNED_CELLS) \
	--cells-key placed-cells-lp --platform $(PLATFORM_DIR)

.PHONY: lp-checks lp-check-layout lp-check-scan lp-check-reset lp-check-threshold lp-gds

lp-gds: $(LP_FLOW)/6_final.odb
	@test -f $(LP_FLOW)/6_final.gds || { echo "lp-gds: $(LP_FLOW)/6_final.gds was not written" >&2; exit 1; }

lp-check-layout: $(LP_FLOW)/5_eco.odb $(LP_FLOW)/6_final.odb
	$(LP_FLOORPLAN_CHECK) $(LP_FLOW)/5_eco.def
	$(LP_FLOORPLAN_CHECK) $(LP_FLOW)/6_final.def --spare-table $(LP_FLOW)/6_final_spares.rst

$(LP_CHECKS)/6_final.v: $(LP_FLOW)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	HXE_DATABASE=$< HXE_VERILOG=$@ $(ROUTER) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

lp-check-scan: $(LP_CHECKS)/6_final.v $(CELL_LIBERTY)
	python3 scripts/scan_shift.py $< --liberty $(CELL_LIBERTY) --models $(MACRO_MODELS) \
	--work $(LP_CHECKS)/scan --jobs 4

lp-check-reset: tests/reset_check_tb.sv $(AT_REST_TB) $(LP_DIR)/synth/$(TOP).v $(CELL_MODELS)
	$(call reset_check,lp_rtl,$(LP_RTL))
	$(call reset_check,lp_synth,$(LP_DIR)/synth/$(TOP).v)

lp-check-threshold: $(LP_FLOW)/6_final.odb
	python3 scripts/check_threshold.py $(LP_FLOW)/6_final.def --platform $(PLATFORM_DIR)

# FEED POINTS AND SPARE TABLE
# The level's straps are release 1.3's, so its feed points must give signoff/hxe.power.toml, which its
# configuration includes. Its spare table is doc/spare_clusters_lp.rst, written by the floorplan check.
$(eval $(call power_sources,$(LP_DIR)/power_sources.toml,$(LP_FLOW),$(LP_SETTINGS)))

.PHONY: lp-power-sources-check lp-spare-table lp-spare-table-check

lp-power-sources-check: $(LP_DIR)/power_sources.toml
	@cmp -s $< signoff/$(TOP).power.toml || { echo "the level's feed points are not signoff/$(TOP).power.toml" >&2; exit 1; }
	@echo "lp-power-sources-check: the level's feed points are those of signoff/$(TOP).power.toml"

lp-spare-table: lp-check-layout
	cp $(LP_FLOW)/6_final_spares.rst doc/spare_clusters_lp.rst

lp-spare-table-check: lp-check-layout
	@cmp -s $(LP_FLOW)/6_final_spares.rst doc/spare_clusters_lp.rst || \
	{ echo "doc/spare_clusters_lp.rst is not the level's layout's: make lp-spare-table" >&2; exit 1; }

lp-checks: lp-gds grade-frame-check lp-check-layout lp-check-scan lp-check-reset lp-check-threshold \
	lp-power-sources-check lp-spare-table-check

# HAND-OFF OF THE LEVEL
# The level's views come from its own final layout by the same rules and the base constraints. Its abstract
# must have release 1.3's header and pins; its obstructions are its own. lp-handoff-selftest moves a pin in a
# copy of the abstract and passes only if the comparison fails.
LP_HANDOFF_DIR = $(LP_DIR)/handoff
LP_HANDOFF = $(MAKE) handoff-level HANDOFF_FROM=$(LP_FLOW) HANDOFF_STAGE=6_final HANDOFF_DIR=$(LP_HANDOFF_DIR) \
	HANDOFF_LEF_COMPARE=lp-lef-compare
COMPARE_LP_ABSTRACT = python3 scripts/compare_abstracts.py --reference $(BASE_HANDOFF_DIR)/$(TOP).lef --pins-only

.PHONY: lp-handoff lp-lef-compare lp-handoff-selftest

lp-handoff:
	$(LP_HANDOFF)
	$(MAKE) lp-handoff-selftest

lp-lef-compare: $(LP_HANDOFF_DIR)/$(TOP).lef $(BASE_HANDOFF_DIR)/$(TOP).lef scripts/compare_abstracts.py
	$(COMPARE_LP_ABSTRACT) $(LP_HANDOFF_DIR)/$(TOP).lef

lp-handoff-selftest: $(LP_HANDOFF_DIR)/$(TOP).lef $(BASE_HANDOFF_DIR)/$(TOP).lef scripts/compare_abstracts.py \
	tests/cases/make_abstract_bad.py
	@mkdir -p $(LP_HANDOFF_DIR)/selftest
	python3 tests/cases/make_abstract_bad.py $(LP_HANDOFF_DIR)/$(TOP).lef $(LP_HANDOFF_DIR)/selftest/bad.lef
	@$(COMPARE_LP_ABSTRACT) $(LP_HANDOFF_DIR)/selftest/bad.lef > $(LP_HANDOFF_DIR)/selftest/abstract.log; \
	status=$$?; cat $(LP_HANDOFF_DIR)/selftest/abstract.log; test $$status -eq 1 && \
	grep -q '^pin ld_ready differs' $(LP_HANDOFF_DIR)/selftest/abstract.log || \
	{ echo "lp-handoff-selftest: the comparison passed a bad abstract" >&2; exit 1; }
