# SQUARE DERIVATIVE (release 1.6)
# Release 1.4's function at 1.125 GHz in the square slot of the node ASIC's second floorplan. The derivative
# takes the ECO level's patched sources and their synthesis (build/eco), the base constraints, and a layout of
# its own from the stages in flow/ with the settings of square/hxe_square_settings.tcl, read after
# flow/settings.tcl. Only the ports and the order of the pins on each edge are release 1.3's.
SQUARE_NAME = hxe_square
SQUARE_DIR = build/square
SQUARE_NETLIST = $(ECO_DIR)/synth/$(TOP).v
SQUARE_SETTINGS = square/$(SQUARE_NAME)_settings.tcl
SQUARE_NORTH = square/$(SQUARE_NAME)_north.tcl

# NORTH EDGE
# Release 1.3's north pins in their order, scan ports included, scaled to the square die. The file is
# committed, so that the derivative builds without release 1.3's layout; square-north-check fails when that
# layout gives another.
$(SQUARE_DIR)/north.tcl: build/flow/6_final.odb square/write_north.tcl flow/settings.tcl $(SQUARE_SETTINGS)
	@mkdir -p $(@D)
	HXE_DEF=build/flow/6_final.def HXE_NORTH=$@ HXE_OUT=$(SQUARE_DIR) HXE_SETTINGS=$(SQUARE_SETTINGS) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(EXTRACTOR) square/write_north.tcl > $(SQUARE_DIR)/north.log 2>&1 || \
	{ tail -5 $(SQUARE_DIR)/north.log; rm -f $@; exit 1; }

.PHONY: square-north square-north-check

square-north: $(SQUARE_DIR)/north.tcl
	cp $< $(SQUARE_NORTH)

square-north-check: $(SQUARE_DIR)/north.tcl
	@cmp -s $< $(SQUARE_NORTH) || { echo "$(SQUARE_NORTH) is not release 1.3's north edge: make square-north" >&2; exit 1; }

# LAYOUT STAGES
SQUARE_FLOW = $(SQUARE_DIR)/flow
SQUARE_FLOW_ENV = HXE_OUT=$(SQUARE_FLOW) HXE_NETLIST=$(SQUARE_NETLIST) HXE_SDC=$(SDC_FUNC) \
	HXE_THREADS=$(FLOW_THREADS) HXE_ROUTER_HOOK=$(ROUTER_HOOK) HXE_ECO_SPEF=$(SQUARE_FLOW)/4_route.spef \
	HXE_SETTINGS=$(SQUARE_SETTINGS) HXE_LIB_DIR=build/lib PLATFORM_DIR=$(PLATFORM_DIR)

# stage, previous stage, other inputs
square_stage = $(call layout_stage,$(SQUARE_FLOW),$(1),$(2),$(SQUARE_NETLIST) $(SDC_FILES) $(SQUARE_SETTINGS) \
	$(SQUARE_NORTH),$(3),SQUARE_FLOW_ENV)

$(eval $(call square_stage,1_floorplan,))
$(eval $(call square_stage,2_place,1_floorplan))
$(eval $(call square_stage,3_cts,2_place))
$(eval $(call square_stage,4_route,3_cts))
$(eval $(call square_stage,5_eco,4_route,$(SQUARE_FLOW)/4_route.spef))
$(eval $(call square_stage,6_final,5_eco))
$(eval $(call extraction,$(SQUARE_FLOW)/4_route.spef,$(SQUARE_FLOW)/4_route,stamp))

.PHONY: square-floorplan square-place square-cts square-route square-final

square-floorplan: $(SQUARE_FLOW)/1_floorplan.odb
square-place: $(SQUARE_FLOW)/2_place.odb
square-cts: $(SQUARE_FLOW)/3_cts.odb
square-route: $(SQUARE_FLOW)/4_route.odb
square-final: $(SQUARE_FLOW)/6_final.odb

$(SQUARE_FLOW)/2_place_unrepaired.def: $(SQUARE_FLOW)/2_place.odb

# EARLY AND FLOORPLAN CHECKS
# The base constraints on the derivative's placed layout, and the floorplan check with its settings.
SQUARE_FLOORPLAN_SETTINGS = --settings flow/settings.tcl $(SQUARE_SETTINGS)

.PHONY: square-early square-check

square-early: $(SQUARE_FLOW)/2_place.odb $(ECO_DESIGN) $(POWER_VIEWS)
	signoff run signoff/$(SQUARE_NAME).toml -j $(SIGNOFF_CORES) --early $(SQUARE_FLOW)/2_place.def \
	--out $(SQUARE_DIR)/signoff/early

square-check: $(SQUARE_FLOW)/2_place.odb
	python3 scripts/check_floorplan.py $(SQUARE_FLOW)/2_place.def $(SQUARE_FLOORPLAN_SETTINGS) --stage place \
	--spares $(SQUARE_FLOW)/2_place_spares.tsv --platform $(PLATFORM_DIR)

# PATH CAUSES
SQUARE_SPEF = $(SQUARE_DIR)/extract/6_final.spef
$(eval $(call final_extraction,$(SQUARE_SPEF),$(SQUARE_FLOW)/6_final))
$(eval $(call path_causes,square-causes-place,$(SQUARE_FLOW)/2_place_unrepaired.def,,slow,setup,$(SDC_FUNC),$(SDC_FILES),$(SQUARE_DIR)/causes/place))
$(eval $(call path_causes,square-causes-setup,$(SQUARE_FLOW)/6_final.def,$(SQUARE_SPEF),slow,setup,$(SDC_FUNC),$(SDC_FILES),$(SQUARE_DIR)/causes/setup))
$(eval $(call path_causes,square-causes-hold,$(SQUARE_FLOW)/6_final.def,$(SQUARE_SPEF),fast,hold,$(SDC_FUNC),$(SDC_FILES),$(SQUARE_DIR)/causes/hold))

# CLOCK SKEW
# The project's skew report on the derivative's final layout, with sign-off's arrivals from SQUARE_SKEW_SIGNOFF.
SQUARE_SKEW_SIGNOFF ?= build/signoff/hxe-square

.PHONY: square-clock-skew

square-clock-skew: $(SQUARE_SPEF)
	$(MAKE) clock-skew SKEW_STAGE=$(SQUARE_FLOW)/6_final SKEW_SPEF=$(SQUARE_SPEF) SKEW_DIR=$(SQUARE_DIR)/skew \
	SKEW_SIGNOFF=$(SQUARE_SKEW_SIGNOFF) SKEW_PLACE=$(SQUARE_FLOW)/2_place.odb SKEW_SDC=$(SDC_FUNC) \
	SKEW_SDC_FILES="$(SDC_FILES)" SKEW_SETTINGS=$(SQUARE_SETTINGS)

# OWN CHECKS ON THE DERIVATIVE
# The floorplan check on the ECO stage's output and the final layout, with the derivative's slice bands and
# spare cells, the scan shift through every chain of the final netlist, and the SLVT share by unit. The reset
# check of the patched RTL and its synthesis is the ECO level's (eco-check-reset), since the derivative shares
# them. Its planned size is release 1.4's.
SQUARE_CHECKS = $(SQUARE_DIR)/checks
SQUARE_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(SQUARE_FLOORPLAN_SETTINGS) --stage final \
	--slices $(SQUARE_FLOW)/2_place_slices.tsv --spares $(SQUARE_FLOW)/2_place_spares.tsv --cells $(PLANNED_CELLS) \
	--platform $(PLATFORM_DIR)

.PHONY: square-checks square-check-layout square-check-scan square-check-threshold square-gds

square-gds: $(SQUARE_FLOW)/6_final.odb
	@test -f $(SQUARE_FLOW)/6_final.gds || { echo "square-gds: $(SQUARE_FLOW)/6_final.gds was not written" >&2; exit 1; }

square-check-layout: $(SQUARE_FLOW)/5_eco.odb $(SQUARE_FLOW)/6_final.odb
	$(SQUARE_FLOORPLAN_CHECK) $(SQUARE_FLOW)/5_eco.def
	$(SQUARE_FLOORPLAN_CHECK) $(SQUARE_FLOW)/6_final.def --spare-table $(SQUARE_FLOW)/6_final_spares.rst

$(SQUARE_CHECKS)/6_final.v: $(SQUARE_FLOW)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	HXE_DATABASE=$< HXE_VERILOG=$@ $(ROUTER) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

square-check-scan: $(SQUARE_CHECKS)/6_final.v $(CELL_LIBERTY)
	python3 scripts/scan_shift.py $< --liberty $(CELL_LIBERTY) --models $(MACRO_MODELS) \
	--work $(SQUARE_CHECKS)/scan --jobs 4

square-check-threshold: $(SQUARE_FLOW)/6_final.odb
	python3 scripts/check_threshold.py $(SQUARE_FLOW)/6_final.def --platform $(PLATFORM_DIR)

# FEED POINTS
# The derivative's own bump array on its own die: signoff/hxe_square.power.toml, written from its final layout
# and committed; square-power-sources-check fails when the layout gives another file or an array other than
# five by five bumps.
SQUARE_BUMPS = 25

$(eval $(call power_sources,$(SQUARE_DIR)/power_sources.toml,$(SQUARE_FLOW),$(SQUARE_SETTINGS)))

.PHONY: square-power-sources square-power-sources-check

square-power-sources: $(SQUARE_DIR)/power_sources.toml
	cp $< signoff/$(SQUARE_NAME).power.toml

square-power-sources-check: $(SQUARE_DIR)/power_sources.toml
	@cmp -s $< signoff/$(SQUARE_NAME).power.toml || \
	{ echo "signoff/$(SQUARE_NAME).power.toml is not the derivative's final layout's: make square-power-sources" >&2; exit 1; }
	@bumps=$$(grep -c '^# V[DS][DS] bump at .*: [1-9][0-9]* feed points' signoff/$(SQUARE_NAME).power.toml); \
	test "$$bumps" -eq $(SQUARE_BUMPS) || { echo "signoff/$(SQUARE_NAME).power.toml feeds $$bumps bumps, not $(SQUARE_BUMPS)" >&2; exit 1; }
	@echo "square-power-sources-check: signoff/$(SQUARE_NAME).power.toml is the final layout's, $(SQUARE_BUMPS) bumps with feed points"

# SPARE TABLE
.PHONY: square-spare-table square-spare-table-check

square-spare-table: square-check-layout
	cp $(SQUARE_FLOW)/6_final_spares.rst doc/spare_clusters_square.rst

square-spare-table-check: square-check-layout
	@cmp -s $(SQUARE_FLOW)/6_final_spares.rst doc/spare_clusters_square.rst || \
	{ echo "doc/spare_clusters_square.rst is not the derivative's layout's: make square-spare-table" >&2; exit 1; }

square-checks: square-gds square-north-check square-check-layout square-check-scan square-check-threshold \
	square-power-sources-check square-spare-table-check eco-check-reset

# HAND-OFF OF THE DERIVATIVE
# The derivative's views come from its own final layout by the same rules and the base constraints. Its abstract
# has a size, pin places and obstructions of its own; its pins must be release 1.3's, on the same edges and in
# the same order. square-handoff-selftest moves a pin past its neighbour in a copy of the abstract and passes
# only if the comparison fails.
SQUARE_HANDOFF_DIR = $(SQUARE_DIR)/handoff
SQUARE_HANDOFF = $(MAKE) handoff-level HANDOFF_FROM=$(SQUARE_FLOW) HANDOFF_STAGE=6_final HANDOFF_DIR=$(SQUARE_HANDOFF_DIR) \
	HANDOFF_LEF_COMPARE=square-lef-compare
COMPARE_SQUARE_ABSTRACT = python3 scripts/compare_abstracts.py --reference $(BASE_HANDOFF_DIR)/$(TOP).lef --pin-order

.PHONY: square-handoff square-lef-compare square-handoff-selftest

square-handoff:
	$(SQUARE_HANDOFF)
	$(MAKE) square-handoff-selftest

square-lef-compare: $(SQUARE_HANDOFF_DIR)/$(TOP).lef $(BASE_HANDOFF_DIR)/$(TOP).lef scripts/compare_abstracts.py
	$(COMPARE_SQUARE_ABSTRACT) $(SQUARE_HANDOFF_DIR)/$(TOP).lef

square-handoff-selftest: $(SQUARE_HANDOFF_DIR)/$(TOP).lef $(BASE_HANDOFF_DIR)/$(TOP).lef scripts/compare_abstracts.py \
	tests/cases/make_abstract_bad.py
	@mkdir -p $(SQUARE_HANDOFF_DIR)/selftest
	python3 tests/cases/make_abstract_bad.py $(SQUARE_HANDOFF_DIR)/$(TOP).lef $(SQUARE_HANDOFF_DIR)/selftest/bad.lef
	@$(COMPARE_SQUARE_ABSTRACT) $(SQUARE_HANDOFF_DIR)/selftest/bad.lef > $(SQUARE_HANDOFF_DIR)/selftest/abstract.log; \
	status=$$?; cat $(SQUARE_HANDOFF_DIR)/selftest/abstract.log; test $$status -eq 1 && \
	grep -q '^north edge: pin ld_valid at place 168, the reference has ld_ready' $(SQUARE_HANDOFF_DIR)/selftest/abstract.log || \
	{ echo "square-handoff-selftest: the comparison passed a bad abstract" >&2; exit 1; }
