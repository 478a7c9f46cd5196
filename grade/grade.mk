# SPEED GRADE OF 1.25 GHZ (release 1.5)
# Release 1.4's function, the locked RTL and bench with the ECO's patches, implemented again at a core clock
# of 800 ps in release 1.3's die and pins. The grade's sources are copies under build/1g25/src, its
# constraints constraints/hxe_1g25_*.sdc, and its layout comes from the stages in flow/ with the settings of
# grade/hxe_1g25_settings.tcl, read after flow/settings.tcl.
GRADE_NAME = hxe_1g25
GRADE_DIR = build/1g25
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = $(ECO_PATCHES)
GRADE_RTL := $(RTL:%=$(GRADE_SRC)/%)
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_PERIOD_NS = 0.8
GRADE_SDC_FUNC = constraints/$(GRADE_NAME)_func.sdc
GRADE_SDC_FILES = constraints/hxe_common.sdc $(GRADE_SDC_FUNC) constraints/$(GRADE_NAME)_shift.sdc
GRADE_SETTINGS = grade/$(GRADE_NAME)_settings.tcl
GRADE_FRAME = $(RELEASE_FRAME)

.PHONY: grade-sources grade-synth grade-frame grade-frame-check grade-bench grade-early grade-check

# PATCHED SOURCES AT THE GRADE'S CLOCK
$(GRADE_DIR)/sources.sha256: $(RTL) $(BENCH_FILES) design.json $(GRADE_PATCHES) scripts/level_design.py FORCE
	$(call record_hash,core_clk=$(GRADE_PERIOD_NS))

$(GRADE_DESIGN): $(GRADE_DIR)/sources.sha256
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp --parents $(RTL) $(BENCH_FILES) $(GRADE_SRC)
	@for patch in $(GRADE_PATCHES); do \
	patch -d $(GRADE_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch > $(GRADE_DIR)/patch.log 2>&1 || \
	{ cat $(GRADE_DIR)/patch.log; echo "grade: $$patch does not apply to the locked sources" >&2; exit 1; }; done
	@python3 scripts/level_design.py --prefix $(GRADE_SRC) --clock core_clk=$(GRADE_PERIOD_NS) --sdc $(GRADE_SDC_FUNC) \
	--out $@
	@echo "grade: $(GRADE_PATCHES) applied under $(GRADE_SRC), core_clk at $(GRADE_PERIOD_NS) ns"

$(GRADE_RTL): $(GRADE_DESIGN) ;

grade-sources: $(GRADE_DESIGN)

# SYNTHESIS AT 800 PS
$(GRADE_DIR)/synth/inputs.sha256: tools/synth.tcl tools/tools.mk $(GRADE_RTL) $(GRADE_SDC_FILES) $(LIBERTY) FORCE
	$(call record_hash,NUM_CMUL=$(NUM_CMUL))

$(eval $(call synthesis,$(GRADE_DIR)/synth,$(GRADE_RTL),$(GRADE_SDC_FUNC),the $(GRADE_NAME) grade))

grade-synth: $(GRADE_DIR)/synth/$(TOP).v

# FRAME
# The die and the pins of release 1.3's final layout, which every level in its place keeps, release 1.3's own
# layout included (FRAME in flow/settings.tcl). The file is committed, so that the grade builds without that
# layout; grade-frame-check fails when the layout gives another.
$(GRADE_DIR)/frame.tcl: build/flow/6_final.odb grade/write_frame.tcl flow/settings.tcl
	@mkdir -p $(@D)
	HXE_DEF=build/flow/6_final.def HXE_FRAME=$@ HXE_OUT=$(GRADE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(EXTRACTOR) grade/write_frame.tcl > $(GRADE_DIR)/frame.log 2>&1 || { tail -5 $(GRADE_DIR)/frame.log; rm -f $@; exit 1; }

grade-frame: $(GRADE_DIR)/frame.tcl
	cp $< $(GRADE_FRAME)

grade-frame-check: $(GRADE_DIR)/frame.tcl
	@cmp -s $< $(GRADE_FRAME) || { echo "$(GRADE_FRAME) is not release 1.3's frame: make grade-frame" >&2; exit 1; }

# LAYOUT STAGES
GRADE_FLOW = $(GRADE_DIR)/flow
GRADE_FLOW_ENV = HXE_OUT=$(GRADE_FLOW) HXE_NETLIST=$(GRADE_DIR)/synth/$(TOP).v HXE_SDC=$(GRADE_SDC_FUNC) \
	HXE_THREADS=$(FLOW_THREADS) HXE_ROUTER_HOOK=$(ROUTER_HOOK) HXE_ECO_SPEF=$(GRADE_FLOW)/4_route.spef \
	HXE_SETTINGS=$(GRADE_SETTINGS) HXE_LIB_DIR=build/lib PLATFORM_DIR=$(PLATFORM_DIR)

# stage, previous stage, other inputs
grade_stage = $(call layout_stage,$(GRADE_FLOW),$(1),$(2),$(GRADE_DIR)/synth/$(TOP).v $(GRADE_SDC_FILES) \
	$(GRADE_SETTINGS) $(GRADE_FRAME),$(3),GRADE_FLOW_ENV)

$(eval $(call grade_stage,1_floorplan,))
$(eval $(call grade_stage,2_place,1_floorplan))
$(eval $(call grade_stage,3_cts,2_place))
$(eval $(call grade_stage,4_route,3_cts))
$(eval $(call grade_stage,5_eco,4_route,$(GRADE_FLOW)/4_route.spef grade/hxe_1g25_eco_gates.tcl))
$(eval $(call grade_stage,6_final,5_eco))
$(eval $(call extraction,$(GRADE_FLOW)/4_route.spef,$(GRADE_FLOW)/4_route,stamp))

.PHONY: grade-floorplan grade-place grade-cts grade-route grade-final

grade-floorplan: $(GRADE_FLOW)/1_floorplan.odb
grade-place: $(GRADE_FLOW)/2_place.odb
grade-cts: $(GRADE_FLOW)/3_cts.odb
grade-route: $(GRADE_FLOW)/4_route.odb
grade-final: $(GRADE_FLOW)/6_final.odb

# BENCH AND EARLY CHECKS
# The patched bench at 800 ps on the patched RTL, and the grade's constraints on its placed layout.
grade-bench: $(GRADE_DESIGN) $(POWER_VIEWS)
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(GRADE_DIR)/signoff/bench

grade-early: $(GRADE_FLOW)/2_place.odb $(GRADE_DESIGN) $(POWER_VIEWS)
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_CORES) --early $(GRADE_FLOW)/2_place.def \
	--out $(GRADE_DIR)/signoff/early

grade-check: $(GRADE_FLOW)/2_place.odb
	python3 scripts/check_floorplan.py $(GRADE_FLOW)/2_place.def --settings flow/settings.tcl $(GRADE_SETTINGS) --stage place \
	--spares $(GRADE_FLOW)/2_place_spares.tsv --platform $(PLATFORM_DIR)

# PATH CAUSES
# The worst paths of a layout at one corner, in OpenROAD's timer, sorted by cause and by unit with a histogram
# of the endpoints' slacks: the placement before its timing repair on placement estimates, and the final
# layout on its extracted parasitics. CAUSES_TARGET is the slack in ps below which a path counts as failing.
GRADE_SPEF = $(GRADE_DIR)/extract/6_final.spef
CAUSES_PATHS ?= 2000
CAUSES_TARGET ?= 0
CAUSES_THREADS ?= 4
CAUSES_DIR ?= $(GRADE_DIR)/causes
$(eval $(call final_extraction,$(GRADE_SPEF),$(GRADE_FLOW)/6_final))

# target, DEF, parasitics or nothing, corner, check, functional constraints, constraint files, folder
define path_causes
$(8)/paths.rpt: $(2) $(3) scripts/path_causes.tcl flow/settings.tcl flow/corners.tcl $(7) $(LIBERTY)
	@mkdir -p $$(@D)
	@echo "path causes, $(1): scripts/path_causes.tcl, log in $$(@D)/causes.log"
	@HXE_OUT=$$(@D) HXE_DEF=$(2) HXE_SPEF=$(3) HXE_CORNER=$(4) HXE_CHECK=$(5) HXE_PATHS=$$(CAUSES_PATHS) \
	HXE_SDC=$(6) HXE_LEF="$$(LEF)" HXE_THREADS=$$(CAUSES_THREADS) HXE_LIB_DIR=build/lib \
	PLATFORM_DIR=$$(PLATFORM_DIR) openroad -no_init -no_splash -exit -threads $$(CAUSES_THREADS) scripts/path_causes.tcl \
	> $$(@D)/causes.log 2>&1 || { tail -20 $$(@D)/causes.log; rm -f $$@; exit 1; }
	@! grep -E '$$(CONSTRAINT_FAULTS)' $$(@D)/causes.log || { echo "path causes: a constraint matches nothing" >&2; \
	rm -f $$@; exit 1; }

.PHONY: $(1)

$(1): $(8)/paths.rpt scripts/path_causes.py
	python3 scripts/path_causes.py $(8) --check $(5) --target $$(CAUSES_TARGET)
endef

grade_causes = $(call path_causes,grade-causes-$(1),$(2),$(3),$(4),$(5),$(GRADE_SDC_FUNC),$(GRADE_SDC_FILES),$(CAUSES_DIR)/$(1))
$(eval $(call grade_causes,place,$(GRADE_FLOW)/2_place_unrepaired.def,,slow,setup))
$(eval $(call grade_causes,setup,$(GRADE_FLOW)/6_final.def,$(GRADE_SPEF),slow,setup))
$(eval $(call grade_causes,hold,$(GRADE_FLOW)/6_final.def,$(GRADE_SPEF),fast,hold))

$(GRADE_FLOW)/2_place_unrepaired.def: $(GRADE_FLOW)/2_place.odb

# CLOCK SKEW
# The project's skew report on the grade's final layout, with sign-off's arrivals from GRADE_SKEW_SIGNOFF.
GRADE_SKEW_SIGNOFF ?= build/signoff/hxe-1g25
GRADE_SKEW_DIR ?= $(GRADE_DIR)/skew

.PHONY: grade-clock-skew

grade-clock-skew: $(GRADE_SPEF)
	$(MAKE) clock-skew SKEW_STAGE=$(GRADE_FLOW)/6_final SKEW_SPEF=$(GRADE_SPEF) SKEW_DIR=$(GRADE_SKEW_DIR) \
	SKEW_SIGNOFF=$(GRADE_SKEW_SIGNOFF) SKEW_PLACE=$(GRADE_FLOW)/2_place.odb SKEW_SDC=$(GRADE_SDC_FUNC) \
	SKEW_SDC_FILES="$(GRADE_SDC_FILES)" SKEW_SETTINGS=$(GRADE_SETTINGS)

# OWN CHECKS ON THE GRADE
# The floorplan check on the ECO stage's output and the final layout, with the grade's slice bands and spare
# cells, the scan shift through every chain of the final netlist, the reset check on the patched RTL and its
# synthesis at 800 ps, and the SLVT share by unit. The grade's planned size is its own (doc/plan.rst, Speed
# grade), since synthesis at 800 ps grows the netlist.
GRADE_PLANNED_CELLS = 53540
GRADE_CHECKS = $(GRADE_DIR)/checks
GRADE_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl $(GRADE_SETTINGS) --stage final \
	--slices $(GRADE_FLOW)/2_place_slices.tsv \
	--spares $(GRADE_FLOW)/2_place_spares.tsv --cells $(GRADE_PLANNED_CELLS) --platform $(PLATFORM_DIR)

.PHONY: grade-checks grade-check-layout grade-check-scan grade-check-reset grade-check-threshold grade-gds

grade-gds: $(GRADE_FLOW)/6_final.odb
	@test -f $(GRADE_FLOW)/6_final.gds || { echo "grade-gds: $(GRADE_FLOW)/6_final.gds was not written" >&2; exit 1; }

grade-check-layout: $(GRADE_FLOW)/5_eco.odb $(GRADE_FLOW)/6_final.odb
	$(GRADE_FLOORPLAN_CHECK) $(GRADE_FLOW)/5_eco.def
	$(GRADE_FLOORPLAN_CHECK) $(GRADE_FLOW)/6_final.def --spare-table $(GRADE_FLOW)/6_final_spares.rst

$(GRADE_CHECKS)/6_final.v: $(GRADE_FLOW)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	HXE_DATABASE=$< HXE_VERILOG=$@ $(ROUTER) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

grade-check-scan: $(GRADE_CHECKS)/6_final.v $(CELL_LIBERTY)
	python3 scripts/scan_shift.py $< --liberty $(CELL_LIBERTY) --models $(MACRO_MODELS) \
	--work $(GRADE_CHECKS)/scan --jobs 4

grade-check-reset: tests/reset_check_tb.sv $(AT_REST_TB) $(GRADE_DIR)/synth/$(TOP).v $(CELL_MODELS)
	$(call reset_check,grade_rtl,$(GRADE_RTL))
	$(call reset_check,grade_synth,$(GRADE_DIR)/synth/$(TOP).v)

grade-check-threshold: $(GRADE_FLOW)/6_final.odb
	python3 scripts/check_threshold.py $(GRADE_FLOW)/6_final.def --platform $(PLATFORM_DIR)

# The grade's power grid is release 1.3's, so its feed points must give signoff/hxe.power.toml, which its
# configuration includes; its spare table in the integration notes is doc/spare_clusters_1g25.rst.
$(eval $(call power_sources,$(GRADE_DIR)/power_sources.toml,$(GRADE_FLOW),$(GRADE_SETTINGS)))

.PHONY: grade-power-sources-check grade-spare-table grade-spare-table-check

grade-power-sources-check: $(GRADE_DIR)/power_sources.toml
	@cmp -s $< signoff/$(TOP).power.toml || { echo "the grade's feed points are not signoff/$(TOP).power.toml" >&2; exit 1; }
	@echo "grade-power-sources-check: the grade's feed points are those of signoff/$(TOP).power.toml"

grade-spare-table: grade-check-layout
	cp $(GRADE_FLOW)/6_final_spares.rst doc/spare_clusters_1g25.rst

grade-spare-table-check: grade-check-layout
	@cmp -s $(GRADE_FLOW)/6_final_spares.rst doc/spare_clusters_1g25.rst || \
	{ echo "doc/spare_clusters_1g25.rst is not the grade layout's: make grade-spare-table" >&2; exit 1; }

grade-checks: grade-gds grade-frame-check grade-check-layout grade-check-scan grade-check-reset grade-check-threshold \
	grade-power-sources-check grade-spare-table-check

# HAND-OFF OF THE GRADE
# The grade's views come from its own final layout by the same rules, with its own constraints. Its abstract
# must have release 1.3's header and pins, written by the same session from build/flow; its obstructions are
# its own. grade-handoff-selftest moves a pin in a copy of the abstract and passes only if the comparison fails.
GRADE_HANDOFF_DIR = $(GRADE_DIR)/handoff
GRADE_HANDOFF = $(MAKE) handoff-level HANDOFF_FROM=$(GRADE_FLOW) HANDOFF_STAGE=6_final HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
	HANDOFF_SDC_NAME=$(GRADE_NAME) HANDOFF_SDC_FILES="$(GRADE_SDC_FILES)" HANDOFF_LEF_COMPARE=grade-lef-compare
COMPARE_GRADE_ABSTRACT = python3 scripts/compare_abstracts.py --reference $(BASE_HANDOFF_DIR)/$(TOP).lef --pins-only

.PHONY: grade-handoff grade-lef-compare grade-handoff-selftest

grade-handoff:
	$(GRADE_HANDOFF)
	$(MAKE) grade-handoff-selftest

grade-lef-compare: $(GRADE_HANDOFF_DIR)/$(TOP).lef $(BASE_HANDOFF_DIR)/$(TOP).lef scripts/compare_abstracts.py
	$(COMPARE_GRADE_ABSTRACT) $(GRADE_HANDOFF_DIR)/$(TOP).lef

grade-handoff-selftest: $(GRADE_HANDOFF_DIR)/$(TOP).lef $(BASE_HANDOFF_DIR)/$(TOP).lef scripts/compare_abstracts.py \
	tests/cases/make_abstract_bad.py
	@mkdir -p $(GRADE_HANDOFF_DIR)/selftest
	python3 tests/cases/make_abstract_bad.py $(GRADE_HANDOFF_DIR)/$(TOP).lef $(GRADE_HANDOFF_DIR)/selftest/bad.lef
	@$(COMPARE_GRADE_ABSTRACT) $(GRADE_HANDOFF_DIR)/selftest/bad.lef > $(GRADE_HANDOFF_DIR)/selftest/abstract.log; \
	status=$$?; cat $(GRADE_HANDOFF_DIR)/selftest/abstract.log; test $$status -eq 1 && \
	grep -q '^pin ld_ready differs' $(GRADE_HANDOFF_DIR)/selftest/abstract.log || \
	{ echo "grade-handoff-selftest: the comparison passed a bad abstract" >&2; exit 1; }
