# ECO 1: LOAD COMPLETE (release 1.4)
# The frozen design is built by the stages above from the locked RTL. The ECO's RTL and bench are the locked
# ones with the patches in eco/ applied to copies under build/eco/src; its layout is release 1.3's final
# database with the ECO's stages run on it.
ECO_NAME = hxe_eco1
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/$(ECO_NAME)_rtl.patch eco/$(ECO_NAME)_tb.patch
ECO_RTL := $(RTL:%=$(ECO_SRC)/%)
ECO_DESIGN = $(ECO_DIR)/design.json

.PHONY: eco-sources eco-synth

# PATCHED SOURCES
$(ECO_DIR)/sources.sha256: $(RTL) $(BENCH_FILES) design.json $(ECO_PATCHES) scripts/level_design.py FORCE
	$(call record_hash,)

$(ECO_DESIGN): $(ECO_DIR)/sources.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(RTL) $(BENCH_FILES) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch > $(ECO_DIR)/patch.log 2>&1 || \
	{ cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply to the locked sources" >&2; exit 1; }; done
	@python3 scripts/level_design.py --prefix $(ECO_SRC) --out $@
	@echo "eco: $(ECO_PATCHES) applied under $(ECO_SRC)"

eco-sources: $(ECO_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# The reference for the ECO's equivalence; no layout is built from it.
$(ECO_RTL): $(ECO_DESIGN) ;

$(ECO_DIR)/synth/inputs.sha256: tools/synth.tcl tools/tools.mk $(ECO_RTL) $(SDC_FILES) $(LIBERTY) FORCE
	$(call record_hash,NUM_CMUL=$(NUM_CMUL))

$(eval $(call synthesis,$(ECO_DIR)/synth,$(ECO_RTL),$(SDC_FUNC),the patched $(TOP)))

eco-synth: $(ECO_DIR)/synth/$(TOP).v

# ECO BENCH
# The patched bench on the patched RTL, the ECO level's part of continuous integration.
.PHONY: eco-bench

eco-bench: $(ECO_DESIGN) $(POWER_VIEWS)
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(ECO_DIR)/signoff/bench

# ECO STAGES
# Each stage is one script in eco/, run from the repository root in one process of the router, on release
# 1.3's final database and the stage before it; it writes its results under build/eco/flow.
#   eco1_edit   the flag's logic built from spare cells, their record, the changed nets without wires
#   eco1_route  the changed nets routed with every other net held, spliced into the edited layout
#   eco1_final  checks, database, netlist and GDS
# The router repeats its result only at a fixed thread count, so the stages take four whatever FLOW_THREADS says.
ECO_FLOW = $(ECO_DIR)/flow
ECO_THREADS = 4
ECO_ENV = HXE_START=build/flow HXE_OUT=$(ECO_FLOW) HXE_SPARES=build/flow/2_place_spares.tsv HXE_SDC=$(SDC_FUNC) \
	HXE_THREADS=$(ECO_THREADS) HXE_LIB_DIR=build/lib PLATFORM_DIR=$(PLATFORM_DIR)
ECO_SHARED = flow/settings.tcl flow/corners.tcl flow/gds.py
ECO_STAGES := eco1_edit eco1_route eco1_final

# stage, previous stage, other inputs
define eco_stage
$(ECO_FLOW)/$(1).sha256: $(wildcard eco/$(1).tcl) $(ECO_SHARED) build/flow/6_final.odb build/flow/2_place_spares.tsv \
	$(SDC_FILES) $(LIBERTY) $(if $(2),$(ECO_FLOW)/$(2).odb) $(3) FORCE
	$$(call record_hash,threads=$(ECO_THREADS))

$(ECO_FLOW)/$(1).odb: $(ECO_FLOW)/$(1).sha256
	@test -f eco/$(1).tcl || { echo "$(1): the stage script eco/$(1).tcl is not written yet" >&2; exit 1; }
	@echo "$(1): eco/$(1).tcl, log in $(ECO_FLOW)/$(1).log"
	@$$(ECO_ENV) $$(ROUTER) eco/$(1).tcl > $(ECO_FLOW)/$(1).log 2>&1 || { tail -30 $(ECO_FLOW)/$(1).log; exit 1; }
	@test -f $(ECO_FLOW)/$(1).def || { echo "$(1): $(ECO_FLOW)/$(1).def was not written" >&2; exit 1; }
	@! grep -E '$$(CONSTRAINT_FAULTS)' $(ECO_FLOW)/$(1).log || { echo "$(1): a constraint matches nothing" >&2; \
	rm -f $(ECO_FLOW)/$(1).odb; exit 1; }
endef

$(eval $(call eco_stage,eco1_edit,,flow/scan.tcl))
$(eval $(call eco_stage,eco1_route,eco1_edit,$(wildcard eco/*.py)))
$(eval $(call eco_stage,eco1_final,eco1_route,$(wildcard eco/*.py)))

.PHONY: eco eco-gds

eco: $(ECO_FLOW)/eco1_final.odb

eco-gds: $(ECO_FLOW)/eco1_final.odb
	@test -f $(ECO_FLOW)/eco1_final.gds || { echo "eco-gds: $(ECO_FLOW)/eco1_final.gds was not written" >&2; exit 1; }

# OWN CHECKS ON THE ECO LEVEL
# The floorplan check holds the spares that the ECO took to the ECO's record and every other spare to its
# unused state; the scan shift, threshold and clock-skew reports read the ECO's final layout, and the reset
# check the patched RTL and its synthesis.
ECO_SPEF = $(ECO_DIR)/extract/eco1_final.spef

$(eval $(call final_extraction,$(ECO_SPEF),$(ECO_FLOW)/eco1_final))

build/checks/eco1_final.v: $(ECO_FLOW)/eco1_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	HXE_DATABASE=$< HXE_VERILOG=$@ $(ROUTER) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

.PHONY: eco-checks eco-check-layout eco-check-scan eco-check-reset eco-check-threshold eco-clock-skew

eco-check-layout: $(ECO_FLOW)/eco1_final.odb
	python3 scripts/check_floorplan.py $(ECO_FLOW)/eco1_final.def --stage final --slices build/flow/2_place_slices.tsv \
	--spares build/flow/2_place_spares.tsv --eco-spares $(ECO_FLOW)/eco1_spares.tsv --cells $(PLANNED_CELLS) \
	--platform $(PLATFORM_DIR) --spare-table $(ECO_FLOW)/eco1_final_spares.rst

eco-check-scan:
	$(MAKE) check-scan CHECK_STAGE=eco1_final

eco-check-reset: tests/reset_check_tb.sv $(AT_REST_TB) $(ECO_DIR)/synth/$(TOP).v $(CELL_MODELS)
	$(call reset_check,eco_rtl,$(ECO_RTL))
	$(call reset_check,eco_synth,$(ECO_DIR)/synth/$(TOP).v)

eco-check-threshold: $(ECO_FLOW)/eco1_final.odb
	python3 scripts/check_threshold.py $(ECO_FLOW)/eco1_final.def --platform $(PLATFORM_DIR)

# Reads the ECO level's sign-off run, so it follows that run.
eco-clock-skew: $(ECO_SPEF)
	$(MAKE) clock-skew SKEW_STAGE=$(ECO_FLOW)/eco1_final SKEW_SPEF=$(ECO_SPEF) SKEW_DIR=$(ECO_DIR)/skew \
	SKEW_SIGNOFF=build/signoff/hxe-eco1

eco-checks: eco-gds eco-synth eco-check-layout eco-check-scan eco-check-reset eco-check-threshold eco-spare-table-check

# HAND-OFF OF THE ECO LEVEL
# The ECO changes no pin, so its abstract must have release 1.3's header and pins, written by the same session
# from build/flow, and obstructions that differ only around the changed nets' wires. Both pin orders are held
# by the hand-off check and by the frozen table. abstract-compare-selftest moves a pin and adds an obstruction
# away from the ECO in a copy of the abstract, and passes only if the comparison fails on both.
BASE_HANDOFF_DIR = build/handoff_base
COMPARE_ABSTRACTS = python3 scripts/compare_abstracts.py --reference $(BASE_HANDOFF_DIR)/$(TOP).lef \
	--reference-def build/flow/6_final.def --def $(HANDOFF_FROM)/$(HANDOFF_STAGE).def --nets $(ECO_FLOW)/eco1_nets.txt

.PHONY: handoff-lef-compare abstract-compare-selftest

$(BASE_HANDOFF_DIR)/$(TOP).lef: build/flow/6_final.odb flow/handoff.tcl flow/settings.tcl $(LIBERTY)
	$(MAKE) $(BASE_HANDOFF_DIR)/$(TOP)_ss.spef HANDOFF_FROM=build/flow HANDOFF_STAGE=6_final \
	HANDOFF_DIR=$(BASE_HANDOFF_DIR)

handoff-lef-compare: $(HANDOFF).lef $(BASE_HANDOFF_DIR)/$(TOP).lef scripts/compare_abstracts.py $(ECO_FLOW)/eco1_nets.txt
	$(COMPARE_ABSTRACTS) $(HANDOFF).lef

abstract-compare-selftest: $(HANDOFF).lef $(BASE_HANDOFF_DIR)/$(TOP).lef scripts/compare_abstracts.py \
	tests/cases/make_abstract_bad.py
	@mkdir -p $(HANDOFF_DIR)/selftest
	python3 tests/cases/make_abstract_bad.py $(HANDOFF).lef $(HANDOFF_DIR)/selftest/bad.lef
	@$(COMPARE_ABSTRACTS) $(HANDOFF_DIR)/selftest/bad.lef > $(HANDOFF_DIR)/selftest/abstract.log; status=$$?; \
	cat $(HANDOFF_DIR)/selftest/abstract.log; test $$status -eq 1 && grep -q '^pin ld_ready differs' \
	$(HANDOFF_DIR)/selftest/abstract.log && grep -q '^M4 obstructions differ at (10.000, ' \
	$(HANDOFF_DIR)/selftest/abstract.log || { echo "abstract-compare-selftest: the comparison passed a bad abstract" >&2; exit 1; }

# HELD NETS SELF-TEST
# The route and final stages compare every net that the ECO does not list with release 1.3's DEF. The
# comparison must fail on the bad case in tests/cases/eco_nets_bad with status 1 and every finding that
# the case's findings.txt lists.
ECO_NETS_CASE = tests/cases/eco_nets_bad

.PHONY: eco-nets-selftest

eco-nets-selftest: eco/compare_nets.py eco/splice_routes.py $(wildcard $(ECO_NETS_CASE)/*)
	@mkdir -p $(ECO_DIR)/checks
	@python3 eco/compare_nets.py --reference $(ECO_NETS_CASE)/reference.def --layout $(ECO_NETS_CASE)/layout.def \
	--nets $(ECO_NETS_CASE)/nets.txt > $(ECO_DIR)/checks/eco_nets_selftest.log 2>&1; status=$$?; \
	test $$status -eq 1 || { echo "eco-nets-selftest: status $$status, not 1" >&2; exit 1; }; \
	while read -r finding; do grep -qxF "compare: $$finding" $(ECO_DIR)/checks/eco_nets_selftest.log || \
	grep -qxF "$$finding" $(ECO_DIR)/checks/eco_nets_selftest.log || \
	{ echo "eco-nets-selftest: no finding '$$finding'" >&2; exit 1; }; done < $(ECO_NETS_CASE)/findings.txt
	@echo "eco-nets-selftest: the comparison fails on $(ECO_NETS_CASE) with all $$(wc -l < $(ECO_NETS_CASE)/findings.txt) findings"

# SPARE TABLE OF THE ECO LEVEL
# doc/spare_clusters_eco1.rst, the spare table after the ECO in the integration notes, is written by the
# floorplan check from the ECO's final layout and record; eco-spare-table-check fails when they give another.
.PHONY: eco-spare-table eco-spare-table-check

eco-spare-table: eco-check-layout
	cp $(ECO_FLOW)/eco1_final_spares.rst doc/spare_clusters_eco1.rst

eco-spare-table-check: eco-check-layout
	@cmp -s $(ECO_FLOW)/eco1_final_spares.rst doc/spare_clusters_eco1.rst || \
	{ echo "doc/spare_clusters_eco1.rst is not the ECO layout's: make eco-spare-table" >&2; exit 1; }
