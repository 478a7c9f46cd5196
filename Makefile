include tools/tools.mk

# The reports import flow/picture.py, and a byte-code folder in flow/ would count as an input of every stage.
export PYTHONDONTWRITEBYTECODE = 1

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CMUL ?= 6
FLOW_THREADS ?= 8
SIGNOFF_CORES ?= 4

TOP := hxe
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/hxe_func.sdc
SDC_FILES := constraints/hxe_common.sdc constraints/hxe_func.sdc constraints/hxe_shift.sdc

.DELETE_ON_ERROR:
.PHONY: all test synth floorplan place cts route eco final gds equivalence equivalence-synth equivalence-final model bench \
	early check signoff clean FORCE power-views power-sources power-sources-check

all: test

# CONTENT STAMPS
# A stamp holds the hashes of its inputs and is rewritten only when they change, so a target that depends on
# it is redone after a change of content, never after a mere change of date.
define record_hash
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LIBERTY
# Slow corner cells of three thresholds and the typical-only views of the macros, last, copied uncompressed
# under build/ for the tools that need plain files.
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_SLOW := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
CELL_LIBERTY := $(patsubst %.gz,%,$(addprefix build/lib/,$(notdir $(KIT_SLOW))))
# Fast corner copies of the same cells, for the hand-off views only.
FAST_LIBERTY := $(subst _SS_,_FF_,$(CELL_LIBERTY))
MACROS := fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeram7_64x28 fakeregfile_64x64
LIBERTY := $(CELL_LIBERTY) $(MACROS:%=build/lib/%.lib)
LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

build/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

build/lib/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS
synth: build/synth/$(TOP).v

build/synth/inputs.sha256: tools/synth.tcl tools/tools.mk design.json $(RTL) $(SDC_FILES) $(LIBERTY) FORCE
	$(call record_hash,NUM_CMUL=$(NUM_CMUL))

# folder, RTL, functional constraints, what the log names, further settings
define synthesis
$(1)/$(TOP).v: $(1)/inputs.sha256
	rm -rf $(1)/stages
	@echo "synthesis of $(4), NUM_CMUL=$$(NUM_CMUL), log in $(1)/synth.log"
	@$(5) HXE_SYNTH_OUT=$(1) HXE_TOP=$$(TOP) HXE_NUM_CMUL=$$(NUM_CMUL) HXE_THREADS=$$(SYNTHESIS_THREADS) \
	HXE_SDC=$(3) HXE_RTL="$(2)" HXE_LIBERTY="$$(LIBERTY)" HXE_LEF="$$(LEF)" \
	$$(SYNTHESIS) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@cat $(1)/summary.txt
endef

$(eval $(call synthesis,build/synth,$(RTL),$(SDC_FUNC),$(TOP)))

# LAYOUT STAGES
# Each stage is one script, flow/N_STAGE.tcl, run from the repository root in one process of the router. It
# reads the netlist, the constraints and the previous stage's database, and writes build/flow/N_STAGE.odb and
# .def. Every other file in flow/ counts as an input of every stage, but the hand-off, feed-point and picture
# scripts, which read the stages' results and feed none, and the extraction script, which feeds the ECO alone.
# Files only: a folder such as Python's byte-code cache is no input and cannot be hashed.
FLOW_ENV = HXE_OUT=build/flow HXE_NETLIST=build/synth/$(TOP).v HXE_SDC=$(SDC_FUNC) HXE_THREADS=$(FLOW_THREADS) \
	HXE_ROUTER_HOOK=$(ROUTER_HOOK) HXE_ECO_SPEF=build/flow/4_route.spef \
	HXE_LIB_DIR=build/lib PLATFORM_DIR=$(PLATFORM_DIR)
STAGES := 1_floorplan 2_place 3_cts 4_route 5_eco 6_final
FLOW_SHARED = $(filter-out $(STAGES:%=flow/%.tcl) flow/handoff.tcl flow/supply_sources.tcl flow/picture.py \
	flow/extract.tcl,$(sort $(shell find flow -maxdepth 1 -type f)))

# folder, stage, previous stage, the level's netlist and constraints, other inputs, environment
define layout_stage
$(1)/$(2).sha256: $(wildcard flow/$(2).tcl) $$(FLOW_SHARED) $(ROUTER_HOOK) $(4) $(LIBERTY) $(if $(3),$(1)/$(3).odb) \
	$(5) FORCE
	$$(call record_hash,NUM_CMUL=$(NUM_CMUL))

$(1)/$(2).odb: $(1)/$(2).sha256
	@test -f flow/$(2).tcl || { echo "$(2): the stage script flow/$(2).tcl is not written yet" >&2; exit 1; }
	@echo "$(2): flow/$(2).tcl, log in $(1)/$(2).log"
	@$$($(6)) $$(ROUTER) flow/$(2).tcl > $(1)/$(2).log 2>&1 || { tail -30 $(1)/$(2).log; exit 1; }
	@test -f $(1)/$(2).def || { echo "$(2): $(1)/$(2).def was not written" >&2; exit 1; }
	@! grep -E '$$(CONSTRAINT_FAULTS)' $(1)/$(2).log || { echo "$(2): a constraint matches nothing" >&2; \
	rm -f $(1)/$(2).odb; exit 1; }
endef

# stage, previous stage, other inputs
# Release 1.3's die and pins, which the levels in its place keep (FRAME in flow/settings.tcl).
RELEASE_FRAME = grade/hxe_1g25_frame.tcl
stage = $(call layout_stage,build/flow,$(1),$(2),build/synth/$(TOP).v $(SDC_FILES) $(RELEASE_FRAME),$(3),FLOW_ENV)

$(eval $(call stage,1_floorplan,))
$(eval $(call stage,2_place,1_floorplan))
$(eval $(call stage,3_cts,2_place))
$(eval $(call stage,4_route,3_cts))
$(eval $(call stage,5_eco,4_route,build/flow/4_route.spef))
$(eval $(call stage,6_final,5_eco))

# PARASITICS FOR THE ECO
# OpenROAD's extractor, which sign-off runs, on the routed DEF; the ECO stage repairs against its parasitics.
# The ECO's stamp hashes the file, so its date line is replaced: a new extraction of the same layout then
# leaves the ECO and final stages as they are.
EXTRACTOR = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# parasitics, layout without its suffix, "stamp" where a stage hashes the file
comma := ,
define extraction
$(1): $(2).odb flow/extract.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	@echo "$$(notdir $(2)) parasitics: flow/extract.tcl, log in $$(basename $$@)_extract.log"
	@HXE_DEF=$(2).def HXE_SPEF=$$@ HXE_LEF="$$(LEF)" HXE_LIB_DIR=build/lib PLATFORM_DIR=$$(PLATFORM_DIR) \
	$$(EXTRACTOR) flow/extract.tcl > $$(basename $$@)_extract.log 2>&1 || \
	{ tail -20 $$(basename $$@)_extract.log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "$$(notdir $(2)) parasitics: $$@ was not written" >&2; exit 1; }
	$(if $(3),@sed -i '1$(comma)10s/^\*DATE .*/*DATE "of $$(notdir $(2)).def"/' $$@)
endef

$(eval $(call extraction,build/flow/4_route.spef,build/flow/4_route,stamp))

# The final layout's parasitics from the same extractor, for the reports that time the final layout
# (clock-skew, port-hold); no stage reads them. The ECO level's final layout gets the same rule.
final_extraction = $(call extraction,$(1),$(2),)

FINAL_SPEF = build/extract/6_final.spef
$(eval $(call final_extraction,$(FINAL_SPEF),build/flow/6_final))

floorplan: build/flow/1_floorplan.odb
place: build/flow/2_place.odb
cts: build/flow/3_cts.odb
route: build/flow/4_route.odb
eco: build/flow/5_eco.odb
final: build/flow/6_final.odb

# The final stage also merges the GDS and writes the netlist.
gds: build/flow/6_final.odb
	@test -f build/flow/6_final.gds || { echo "gds: build/flow/6_final.gds was not written" >&2; exit 1; }

# PICTURES
# The placed layout, release 1.4's final layout, the ECO's, the speed grade's, and the square derivative's placed
# and final layouts, with the cells coloured by unit, drawn again on every call.
PICTURE = python3 flow/picture.py --lef $(LEF)

.PHONY: pictures

pictures: build/flow/2_place.odb build/eco/flow/eco1_final.odb build/1g25/flow/6_final.odb \
	build/square/flow/2_place.odb build/square/flow/6_final.odb build/lp/flow/6_final.odb
	$(PICTURE) --slices build/flow/2_place_slices.tsv --def build/flow/2_place.def --title "Placed layout of hxe, release 1.8" \
	--out runs/place.png
	$(PICTURE) --slices build/flow/2_place_slices.tsv --def build/eco/flow/eco1_final.def \
	--title "Final layout of hxe-eco1, release 1.8" --out runs/layout.png
	$(PICTURE) --slices build/1g25/flow/2_place_slices.tsv --def build/1g25/flow/6_final.def \
	--title "Final layout of hxe-1g25, release 1.8" --out runs/layout_1g25.png
	$(PICTURE) --slices build/square/flow/2_place_slices.tsv --def build/square/flow/2_place.def \
	--title "Placed layout of hxe-square, release 1.8" --out runs/place_square.png
	$(PICTURE) --slices build/square/flow/2_place_slices.tsv --def build/square/flow/6_final.def \
	--title "Final layout of hxe-square, release 1.8" --out runs/layout_square.png
	$(PICTURE) --slices build/lp/flow/2_place_slices.tsv --def build/lp/flow/6_final.def \
	--title "Final layout of hxe-lp, release 1.8" --out runs/layout_lp.png

# HAND-OFF VIEWS
# One session of the router a corner extracts that corner's parasitics; the slow corner's session also writes
# the abstract and copies of the final netlist and GDS. The timer then writes each mode's constraints as plain
# SDC, resolved on the final clock tree with both corners loaded, and a second session of the router a corner
# writes that corner's timing model from the functional ones. HANDOFF_FROM, HANDOFF_DIR and HANDOFF_LIB_DIR
# let the views be made from a copy of the final layout.
HANDOFF_FROM ?= build/eco/flow
HANDOFF_STAGE ?= eco1_final
HANDOFF_DIR ?= build/handoff
HANDOFF_LIB_DIR ?= build/lib
HANDOFF_SDC_NAME ?= $(TOP)
HANDOFF_SDC_FILES ?= $(SDC_FILES)
HANDOFF_LEF_COMPARE ?= handoff-lef-compare
HANDOFF_STA = sta -no_init -no_splash -exit
HANDOFF_ENV = HXE_OUT=$(HANDOFF_FROM) HXE_STAGE=$(HANDOFF_STAGE) HXE_HANDOFF=$(HANDOFF_DIR) HXE_THREADS=$(FLOW_THREADS) \
	HXE_LIB_DIR=$(HANDOFF_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR)
HANDOFF_INPUTS = $(HANDOFF_FROM)/$(HANDOFF_STAGE).odb flow/handoff.tcl flow/settings.tcl
HANDOFF := $(HANDOFF_DIR)/$(TOP)
HANDOFF_VIEWS := $(addprefix $(HANDOFF),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc)

# corner, step
define handoff_session
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff, $(1) $(2): flow/handoff.tcl, log in $(HANDOFF_DIR)/$(2)_$(1).log"
	@$(HANDOFF_ENV) HXE_CORNER=$(1) HXE_STEP=$(2) $(ROUTER) flow/handoff.tcl > $(HANDOFF_DIR)/$(2)_$(1).log 2>&1 \
	|| { tail -30 $(HANDOFF_DIR)/$(2)_$(1).log; exit 1; }
endef

$(HANDOFF)_ss.spef $(HANDOFF).lef $(HANDOFF).v $(HANDOFF).gds &: $(HANDOFF_INPUTS) $(LIBERTY)
	$(call handoff_session,SS,parasitics)

$(HANDOFF)_ff.spef: $(HANDOFF_INPUTS) $(FAST_LIBERTY) $(LIBERTY)
	$(call handoff_session,FF,parasitics)

$(HANDOFF)_%.sdc: constraints/$(HANDOFF_SDC_NAME)_%.sdc $(HANDOFF_SDC_FILES) scripts/handoff_sdc.tcl flow/settings.tcl $(HANDOFF).v \
	$(HANDOFF)_ss.spef $(HANDOFF)_ff.spef $(LIBERTY) $(FAST_LIBERTY)
	@echo "handoff, $* constraints: scripts/handoff_sdc.tcl, log in $@.log"
	@HXE_HANDOFF=$(HANDOFF_DIR) HXE_LIB_DIR=$(HANDOFF_LIB_DIR) HXE_SDC=$< HXE_HANDOFF_SDC=$@ \
	$(HANDOFF_STA) scripts/handoff_sdc.tcl > $@.log 2>&1 || { tail -30 $@.log; rm -f $@; exit 1; }

$(HANDOFF)_ss.lib: $(HANDOFF)_func.sdc $(HANDOFF)_ss.spef $(HANDOFF_INPUTS) $(LIBERTY)
	$(call handoff_session,SS,model)

$(HANDOFF)_ff.lib: $(HANDOFF)_func.sdc $(HANDOFF)_ff.spef $(HANDOFF_INPUTS) $(FAST_LIBERTY) $(LIBERTY)
	$(call handoff_session,FF,model)

# The views as a top level reads them: the LEF in the layout tool, the GDS in KLayout, the Liberty models under a
# top module in the timer and their clock pins in the router, each against the final layout, the pin orders and
# the block's own timing (the scan ports in the shift mode too); and the hand-off constraints in the timer
# against the project's own. handoff-selftest makes bad views from the good ones and passes only if the check
# fails on each as tests/cases/handoff_bad_views.toml says.
HANDOFF_CHECK = python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --top $(TOP) --settings flow/settings.tcl \
	--placement $(HANDOFF_FROM)/$(HANDOFF_STAGE).def --database $(HANDOFF_FROM)/$(HANDOFF_STAGE).odb --tech-lef $(firstword $(LEF)) \
	--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lib-dir $(HANDOFF_LIB_DIR) --router "$(ROUTER)" \
	--sta "$(HANDOFF_STA)" --sdc-name $(HANDOFF_SDC_NAME) --jobs 4
HANDOFF_SCRIPTS = scripts/check_handoff.py scripts/handoff_timing.tcl

.PHONY: handoff handoff-level handoff-selftest

# The views of release 1.4, the ECO's, and then those of the speed grade, the square derivative and the
# power-recovered level.
handoff: handoff-level grade-handoff square-handoff lp-handoff

handoff-level: $(HANDOFF_VIEWS) $(HANDOFF_SCRIPTS) scan-enable-arrival $(HANDOFF_LEF_COMPARE)
	$(HANDOFF_CHECK)

handoff-selftest: $(HANDOFF_VIEWS) $(HANDOFF_SCRIPTS) scripts/handoff_selftest.py tests/cases/handoff_bad_views.toml
	python3 scripts/handoff_selftest.py --dir $(HANDOFF_DIR) --top $(TOP) --cases tests/cases/handoff_bad_views.toml \
	--out $(HANDOFF_DIR)/selftest --check '$(HANDOFF_CHECK)'

# SCAN ENABLE ARRIVAL
# The latest change of scan_en at every scan-enable pin at SS, timed in the shift mode with scan_en set free,
# and the shift cycles that the tester must allow after it. tests/cases/scan_enable_bad.sdc given as
# SCAN_ENABLE_SDC must make it fail.
SCAN_ENABLE_SDC ?= constraints/$(HANDOFF_SDC_NAME)_shift.sdc
SCAN_ENABLE_REPORT := $(HANDOFF_DIR)/scan_enable_arrival.rpt

.PHONY: scan-enable-arrival

scan-enable-arrival: $(HANDOFF_FROM)/$(HANDOFF_STAGE).odb $(HANDOFF)_ss.spef scripts/scan_enable_arrival.tcl $(HANDOFF_SDC_FILES) \
	$(LIBERTY)
	@rm -f $(SCAN_ENABLE_REPORT)
	@echo "scan enable arrival: scripts/scan_enable_arrival.tcl, log in $(HANDOFF_DIR)/scan_enable_arrival.log"
	@HXE_DATABASE=$(HANDOFF_FROM)/$(HANDOFF_STAGE).odb HXE_SPEF=$(HANDOFF)_ss.spef HXE_SDC=$(SCAN_ENABLE_SDC) \
	HXE_LIB_DIR=$(HANDOFF_LIB_DIR) HXE_REPORT=$(SCAN_ENABLE_REPORT) $(ROUTER) scripts/scan_enable_arrival.tcl \
	> $(HANDOFF_DIR)/scan_enable_arrival.log 2>&1 || { tail -5 $(HANDOFF_DIR)/scan_enable_arrival.log; exit 1; }
	@! grep -E '$(CONSTRAINT_FAULTS)' $(HANDOFF_DIR)/scan_enable_arrival.log || \
	{ echo "scan enable arrival: a constraint matches nothing" >&2; rm -f $(SCAN_ENABLE_REPORT); exit 1; }
	@sed -n '/^| pins/,/^SCAN ENABLE CYCLES/p' $(SCAN_ENABLE_REPORT)

# CLOCK SKEW
# The core clock's tree in the final layout, net by net and sink by sink at SS, on the extractor's parasitics,
# which give sign-off's sink arrivals; the tree before the sizing pass, from a rerun of the clock tree stage
# up to that pass; and sign-off's arrivals at every corner, read from SKEW_SIGNOFF, a sign-off run on the same
# layout. The sessions take SKEW_THREADS threads.
SKEW_DIR = build/skew
SKEW_THREADS ?= 3
SKEW_STAGE ?= build/flow/6_final
SKEW_SPEF ?= $(FINAL_SPEF)
SKEW_SIGNOFF ?= build/signoff/$(TOP)
SKEW_RUN ?= $(SKEW_SIGNOFF)
SKEW_PLACE ?= build/flow/2_place.odb
SKEW_SDC ?= $(SDC_FUNC)
SKEW_SDC_FILES ?= $(SDC_FILES)
SKEW_SETTINGS ?=
SKEW_ENV = HXE_SKEW_DIR=$(SKEW_DIR) HXE_CLOCK=core_clk HXE_SDC=$(SKEW_SDC) HXE_SETTINGS=$(SKEW_SETTINGS) \
	HXE_LIB_DIR=build/lib PLATFORM_DIR=$(PLATFORM_DIR)
SKEW_TREE := $(foreach tree,built unsized,$(SKEW_DIR)/tree_nets_$(tree).tsv $(SKEW_DIR)/sinks_$(tree).tsv)
SKEW_TIMING := $(foreach corner,SS TT FF,$(SKEW_SIGNOFF)/timing/func/$(corner)/sta.tsv)

.PHONY: clock-skew

clock-skew: FLOW_THREADS = $(SKEW_THREADS)
clock-skew: $(SKEW_DIR)/clock_skew.rpt

# The stage writes its results into HXE_OUT, so it runs in a folder of its own with a link to the placed database.
$(SKEW_DIR)/rebuilt_cells.tsv $(SKEW_DIR)/rebuilt_sinks.tsv &: $(SKEW_PLACE) flow/3_cts.tcl $(FLOW_SHARED) \
	$(ROUTER_HOOK) scripts/clock_tree_rebuild.tcl $(SKEW_SDC_FILES) $(SKEW_SETTINGS) $(LIBERTY)
	@rm -rf $(SKEW_DIR)/stage $(SKEW_DIR)/rebuilt_cells.tsv $(SKEW_DIR)/rebuilt_sinks.tsv
	@mkdir -p $(SKEW_DIR)/stage
	@ln -s $(abspath $(SKEW_PLACE)) $(SKEW_DIR)/stage/2_place.odb
	@echo "clock tree before sizing: scripts/clock_tree_rebuild.tcl, log in $(SKEW_DIR)/rebuild.log"
	@$(SKEW_ENV) HXE_OUT=$(SKEW_DIR)/stage HXE_THREADS=$(SKEW_THREADS) HXE_ROUTER_HOOK=$(ROUTER_HOOK) \
	$(ROUTER) scripts/clock_tree_rebuild.tcl > $(SKEW_DIR)/rebuild.log 2>&1 || { tail -20 $(SKEW_DIR)/rebuild.log; exit 1; }
	@! grep -E '$(CONSTRAINT_FAULTS)' $(SKEW_DIR)/rebuild.log || \
	{ echo "clock tree before sizing: a constraint matches nothing" >&2; rm -f $(SKEW_DIR)/rebuilt_*.tsv; exit 1; }
	@test -s $(SKEW_DIR)/rebuilt_cells.tsv && test -s $(SKEW_DIR)/rebuilt_sinks.tsv || \
	{ echo "clock tree before sizing: no tables written" >&2; exit 1; }

$(SKEW_TREE) $(SKEW_DIR)/extreme_paths.rpt &: $(SKEW_STAGE).odb $(SKEW_SPEF) $(SKEW_DIR)/rebuilt_cells.tsv \
	scripts/clock_tree.tcl flow/settings.tcl $(SKEW_SDC_FILES) $(LIBERTY)
	@rm -f $(SKEW_TREE) $(SKEW_DIR)/extreme_paths.rpt
	@mkdir -p $(SKEW_DIR)
	@echo "clock tree: scripts/clock_tree.tcl, log in $(SKEW_DIR)/clock_tree.log"
	@$(SKEW_ENV) HXE_DATABASE=$(SKEW_STAGE).odb HXE_SPEF=$(SKEW_SPEF) \
	HXE_REBUILT_CELLS=$(SKEW_DIR)/rebuilt_cells.tsv $(ROUTER) scripts/clock_tree.tcl > $(SKEW_DIR)/clock_tree.log 2>&1 \
	|| { tail -20 $(SKEW_DIR)/clock_tree.log; exit 1; }
	@! grep -E '$(CONSTRAINT_FAULTS)' $(SKEW_DIR)/clock_tree.log || \
	{ echo "clock tree: a constraint matches nothing" >&2; rm -f $(SKEW_TREE); exit 1; }
	@for file in $(SKEW_TREE) $(SKEW_DIR)/extreme_paths.rpt; do test -s $$file || \
	{ echo "clock tree: $$file was not written" >&2; exit 1; }; done

$(SKEW_DIR)/clock_skew.rpt: $(SKEW_TREE) $(SKEW_DIR)/rebuilt_sinks.tsv $(SKEW_TIMING) scripts/clock_skew.py flow/picture.py
	python3 scripts/clock_skew.py --signoff $(SKEW_SIGNOFF) --tree $(SKEW_DIR) --run "$(SKEW_RUN)" --out $@

# PORT PATH HOLD AGAINST SIGN-OFF
# The final layout timed in the router as the ECO stage times the routed one (functional constraints read
# ahead of OpenROAD's extraction, both corners in one session), and each corner in a session of its own.
# OpenROAD's timer, which sign-off runs, times the final DEF in the ECO's way too, and each corner alone with
# the parasitics read ahead of the constraints, which stands in for sign-off on the port paths that sign-off's
# table does not name. The comparison reads sign-off's timing folder of the functional mode, PORT_HOLD_SIGNOFF.
# port-hold-selftest passes only if the comparison stops on the bad case in tests/cases/port_hold_bad.
PORT_HOLD_DIR = build/port_hold
PORT_HOLD_THREADS ?= 3
PORT_HOLD_SIGNOFF ?= build/signoff/$(TOP)/timing/func
OPENROAD = openroad -no_init -no_splash -exit -threads $(PORT_HOLD_THREADS)
PORT_HOLD_ENV = HXE_SPEF=$(FINAL_SPEF) HXE_SDC=$(SDC_FUNC) HXE_OUT=$(PORT_HOLD_DIR) \
	HXE_THREADS=$(PORT_HOLD_THREADS) HXE_LIB_DIR=build/lib PLATFORM_DIR=$(PLATFORM_DIR) HXE_LEF="$(LEF)"
PORT_HOLD_INPUTS = scripts/port_hold.tcl flow/settings.tcl flow/corners.tcl $(SDC_FILES) $(LIBERTY) \
	$(FINAL_SPEF)
PORT_HOLD_ROUTER_TABLES = $(addprefix $(PORT_HOLD_DIR)/,eco.tsv alone_slow.tsv alone_fast.tsv)
PORT_HOLD_OPEN_TABLES = $(addprefix $(PORT_HOLD_DIR)/,open_eco.tsv open_alone_slow.tsv open_alone_fast.tsv)

.PHONY: port-hold port-hold-selftest

# session, corners, database, timer, options
define port_hold_session
$(PORT_HOLD_DIR)/$(1).tsv: $$(PORT_HOLD_INPUTS) $(3)
	@mkdir -p $(PORT_HOLD_DIR)
	@echo "port hold, session $(1): scripts/port_hold.tcl, log in $(PORT_HOLD_DIR)/$(1).log"
	@$$(PORT_HOLD_ENV) HXE_SESSION=$(1) HXE_CORNERS="$(2)" HXE_DATABASE=$(3) $(5) $(4) scripts/port_hold.tcl \
	> $(PORT_HOLD_DIR)/$(1).log 2>&1 || { tail -20 $(PORT_HOLD_DIR)/$(1).log; rm -f $$@; exit 1; }
	@! grep -E '$$(CONSTRAINT_FAULTS)' $(PORT_HOLD_DIR)/$(1).log || \
	{ echo "port hold, session $(1): a constraint matches nothing" >&2; rm -f $$@; exit 1; }
endef

$(PORT_HOLD_ROUTER_TABLES): private FLOW_THREADS = $(PORT_HOLD_THREADS)
$(eval $(call port_hold_session,eco,slow fast,build/flow/6_final.odb,$$(ROUTER),))
$(eval $(call port_hold_session,alone_slow,slow,build/flow/6_final.odb,$$(ROUTER),))
$(eval $(call port_hold_session,alone_fast,fast,build/flow/6_final.odb,$$(ROUTER),))
$(eval $(call port_hold_session,open_eco,slow fast,build/flow/6_final.def,$$(OPENROAD),))
$(eval $(call port_hold_session,open_alone_slow,slow,build/flow/6_final.def,$$(OPENROAD),HXE_PARASITICS_FIRST=1))
$(eval $(call port_hold_session,open_alone_fast,fast,build/flow/6_final.def,$$(OPENROAD),HXE_PARASITICS_FIRST=1))

port-hold: $(PORT_HOLD_ROUTER_TABLES) $(PORT_HOLD_OPEN_TABLES) scripts/compare_port_hold.py
	python3 scripts/compare_port_hold.py --signoff $(PORT_HOLD_SIGNOFF) \
	--session eco $(PORT_HOLD_DIR)/eco.tsv \
	--session alone $(PORT_HOLD_DIR)/alone_slow.tsv $(PORT_HOLD_DIR)/alone_fast.tsv \
	--session open-eco $(PORT_HOLD_DIR)/open_eco.tsv \
	--session open-alone $(PORT_HOLD_DIR)/open_alone_slow.tsv $(PORT_HOLD_DIR)/open_alone_fast.tsv \
	--stand-in open-alone --tables $(PORT_HOLD_DIR)/tables.rst --pairs $(PORT_HOLD_DIR)/pairs.tsv

port-hold-selftest: scripts/compare_port_hold.py
	@mkdir -p $(PORT_HOLD_DIR)
	@python3 scripts/compare_port_hold.py --signoff tests/cases/port_hold_bad/signoff \
	--session bad tests/cases/port_hold_bad/session.tsv --tables $(PORT_HOLD_DIR)/selftest.rst \
	--pairs $(PORT_HOLD_DIR)/selftest.tsv > $(PORT_HOLD_DIR)/selftest.log 2>&1; status=$$?; \
	cat $(PORT_HOLD_DIR)/selftest.log; \
	test $$status -ne 0 && grep -q 'unread line' $(PORT_HOLD_DIR)/selftest.log || \
	{ echo "port-hold-selftest: the comparison did not stop on the unread line" >&2; exit 1; }

# EQUIVALENCE
# The synthesized netlist, the placed one with its scan chains and the final one, each proved against the RTL.
EQUIVALENCE_INPUTS = $(EQUIVALENCE_FILES) tools/tools.mk design.json $(RTL) $(LIBERTY)

# check name, netlist
define equivalence
build/equivalence/$(1)/passed: $(2) $$(EQUIVALENCE_INPUTS)
	$$(EQUIVALENCE) --work build/equivalence/$(1) --netlist $(2) --top $(TOP) --parameter NUM_CMUL=$(NUM_CMUL) \
	--stages build/synth/stages --liberty $$(LIBERTY) --rtl $$(RTL)
	touch $$@
endef

$(eval $(call equivalence,synth,build/synth/$(TOP).v))
$(eval $(call equivalence,place,build/equivalence/2_place.v))
$(eval $(call equivalence,final,build/flow/6_final.v))

equivalence-synth: build/equivalence/synth/passed
equivalence: build/equivalence/place/passed
equivalence-final: build/equivalence/final/passed

build/equivalence/2_place.v: build/flow/2_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	HXE_DATABASE=build/flow/2_place.odb HXE_VERILOG=$@ $(ROUTER) scripts/write_netlist.tcl > $@.log 2>&1 \
	|| { tail -20 $@.log; exit 1; }

build/flow/6_final.v: build/flow/6_final.odb

# MODEL CHECKING
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is not written yet" >&2
	@exit 1
endif

# MACRO POWER VIEWS
# Sign-off reads the macros' timing from copies of their Liberty views that carry no power of their own, so
# that each macro's power is the specification's figure alone.
POWER_VIEWS := $(MACROS:%=build/lib/power_views/%.lib)

build/lib/power_views/%.lib: $(KIT_LIB)/%.lib scripts/macro_power_views.py
	python3 scripts/macro_power_views.py --out $(@D) $<

power-views: $(POWER_VIEWS)

# SUPPLY FEED POINTS
# signoff/hxe.power.toml holds the bump feed points of the final layout. It is committed, so that a sign-off
# run needs no layout script, and power-sources-check fails when the layout no longer gives the same file.
POWER_SOURCES_HEADER = \
	'\# Generated by flow/supply_sources.tcl from the final layout (make power-sources); do not edit.' \
	'\# The supply feed points of the bump array, the power sources of the static drop check.' \
	'[power]'

# feed points, flow folder, level settings or nothing
define power_sources
$(1): $(2)/6_final.odb flow/supply_sources.tcl flow/settings.tcl $(3)
	@{ printf '%s\n' $$(POWER_SOURCES_HEADER); \
	HXE_OUT=$(2) HXE_STAGE=6_final HXE_SETTINGS=$(3) $$(ROUTER) flow/supply_sources.tcl | grep -E '^(#|sources)'; } > $$@.new
	@grep -q '^sources.VDD' $$@.new && grep -q '^sources.VSS' $$@.new || { echo "power sources: none written" >&2; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call power_sources,build/flow/power_sources.toml,build/flow,))

power-sources: build/flow/power_sources.toml
	cp $< signoff/$(TOP).power.toml

power-sources-check: build/flow/power_sources.toml
	@cmp -s $< signoff/$(TOP).power.toml || { echo "signoff/$(TOP).power.toml is not the final layout's: make power-sources" >&2; exit 1; }

# SPARE CLUSTERS
# doc/spare_clusters.rst, the table of spare clusters in the integration notes, is written by the floorplan check
# from the final layout (make check-layout). It is committed, and spare-table-check fails when the final layout
# gives another table.
.PHONY: spare-table spare-table-check

spare-table: check-layout
	cp build/flow/6_final_spares.rst doc/spare_clusters.rst

spare-table-check: check-layout
	@cmp -s build/flow/6_final_spares.rst doc/spare_clusters.rst || \
	{ echo "doc/spare_clusters.rst is not the final layout's: make spare-table" >&2; exit 1; }

# SIGN-OFF
# The bench passes, so its mutants and its coverage of the RTL run with it.
bench: $(POWER_VIEWS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# BENCH AT THE OTHER SIZE
# The bench's runs from design.json in the simulator, with the bench and the design built at
# BENCH_SIZE_CMUL complex multipliers. Outside CI. A run passes when it exits 0 and its last line is BENCH
# PASS. The simulator's input is /dev/null, so that it cannot read from the list of runs.
BENCH_SIZE_CMUL ?= 3
BENCH_SIZE_OUT = build/bench_k$(BENCH_SIZE_CMUL)
BENCH_SIZE_CELLS = build/checks/cells/SEQ_R.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: bench-size

bench-size: tests/cases/hxe_tb_size.sv $(BENCH_SIZE_CELLS)
	@rm -rf $(BENCH_SIZE_OUT)
	@mkdir -p $(BENCH_SIZE_OUT)
	@python3 -c 'import json; design = json.load(open("design.json")); period = design["clocks"][0]["period_ns"]; \
	print("\n".join(runs + " +period_ns=%s" % period for runs in design["bench"]["plusargs"]))' > $(BENCH_SIZE_OUT)/runs.txt
	@test -s $(BENCH_SIZE_OUT)/runs.txt || { echo "bench-size: design.json lists no run" >&2; exit 1; }
	@failed=0; while read -r plusargs; do \
	name=$$(echo "$$plusargs" | sed -e 's/ +period_ns=.*//' -e 's/+//g' -e 's/ /,/g'); \
	log=$(BENCH_SIZE_OUT)/$$name.log; \
	$(BENCH_SIZE_SIMULATOR) $(call bench_size_parameter,$(BENCH_SIZE_CMUL)) $(wildcard macros/*.sv) $(RTL) \
	$(BENCH_FILES) tests/cases/hxe_tb_size.sv $(call bench_size_library,$(BENCH_SIZE_CELLS)) $$plusargs \
	< /dev/null > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass  $$name"; \
	else echo "FAIL  $$name, $$log"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_SIZE_OUT)/runs.txt; \
	grep -h -E '^(FIGURE|INFO) ' $(BENCH_SIZE_OUT)/*.log; \
	test $$failed -eq 0 || { echo "bench-size: $$failed runs failed at NUM_CMUL=$(BENCH_SIZE_CMUL)" >&2; exit 1; }

early: build/flow/2_place.odb $(POWER_VIEWS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --early build/flow/2_place.def --out build/signoff/early

check: build/flow/2_place.odb
	@test -f scripts/check_floorplan.py || { echo "check: scripts/check_floorplan.py is not written yet" >&2; exit 1; }
	python3 scripts/check_floorplan.py build/flow/2_place.def --stage place --spares build/flow/2_place_spares.tsv \
	--platform $(PLATFORM_DIR)

# Each bad case in tests/cases must make the floorplan check fail (status 1, not "cannot run") with the finding
# that it was written for: case, arguments, the finding's text.
define floorplan_case
	@python3 scripts/check_floorplan.py tests/cases/$(1).def $(2) --platform $(PLATFORM_DIR) \
	> build/checks/floorplan_selftest/$(1).log 2>&1; status=$$?; \
	test $$status -eq 1 && grep -q -- '$(3)' build/checks/floorplan_selftest/$(1).log || \
	{ echo "floorplan-selftest: $(1) gave status $$status without '$(3)'" >&2; exit 1; }
	@echo "floorplan-selftest: $(1) fails with '$(3)'"
endef

SPARE_CASE = --stage place --slices tests/cases/spares_bad_slices.tsv --spares tests/cases
ECO_SPARE_CASE = $(SPARE_CASE)/spare_eco_bad_spares.tsv --eco-spares tests/cases

.PHONY: floorplan-selftest

floorplan-selftest: scripts/check_floorplan.py flow/settings.tcl $(SQUARE_SETTINGS) $(wildcard tests/cases/*.def tests/cases/*.tsv)
	@mkdir -p build/checks/floorplan_selftest
	$(call floorplan_case,floorplan_bad,--stage floorplan,macro u_reorder_data_0 in orientation S)
	$(call floorplan_case,floorplan_bad,--stage floorplan $(SQUARE_FLOORPLAN_SETTINGS),core 210.49 x 105.30 um is not square)
	$(call floorplan_case,square_core_bad,--stage floorplan,core 167.40 x 167.40 um is not 2:1)
	$(call floorplan_case,slices_bad,--stage final --slices tests/cases/slices_bad_slices.tsv \
	--spares tests/cases/spares_bad_spares.tsv --cells $(PLANNED_CELLS),lies outside its band)
	$(call floorplan_case,slices_unbanded_bad,--stage final --slices tests/cases/slices_bad_slices.tsv \
	--spares tests/cases/spares_bad_spares.tsv --cells $(PLANNED_CELLS),link_word.*has no slice band)
	$(call floorplan_case,slices_unbanded_bad,--stage final --slices tests/cases/slices_bad_slices.tsv \
	--spares tests/cases/spares_bad_spares.tsv --cells $(PLANNED_CELLS),sp_out_data.*has no slice band)
	$(call floorplan_case,slices_bad,--stage final --slices tests/cases/slices_extra_bad_slices.tsv \
	--spares tests/cases/spares_bad_spares.tsv --cells $(PLANNED_CELLS),slice record lists u_apb_regs.ctrl.*no selected register)
	$(call floorplan_case,spares_bad,$(SPARE_CASE)/spares_bad_spares.tsv,is resized to NAND2x2)
	$(call floorplan_case,spare_record_bad,$(SPARE_CASE)/spare_record_bad_spares.tsv,but eco_nand_7 of its cell)
	$(call floorplan_case,spare_tie_bad,$(SPARE_CASE)/spare_tie_bad_spares.tsv,is also driven by u_apb_regs.fix_inv)
	$(call floorplan_case,spare_scan_enable_bad,$(SPARE_CASE)/spare_scan_enable_bad_spares.tsv,through an odd number of inverters)
	$(call floorplan_case,spare_control_bad,$(SPARE_CASE)/spare_control_bad_spares.tsv,has no spare flop of its clock within 35 um)
	$(call floorplan_case,spare_eco_bad,$(ECO_SPARE_CASE)/spare_eco_bad_omitted.tsv,spare spare_00_nand_0 is taken in the layout but missing from the ECO record)
	$(call floorplan_case,spare_eco_bad,$(ECO_SPARE_CASE)/spare_eco_bad_unused.tsv,ECO record names spare spare_00_nor_0)
	$(call floorplan_case,spare_eco_bad,$(ECO_SPARE_CASE)/spare_eco_bad_unused.tsv,spare spare_00_nand_0 has pin A on addr_n)

# The same targets on the ECO stage's output and the final layout, with the slice bands and spare cells that
# placement set, and the placed cells without spares against the plan's size. The plan corrects the
# specification's estimate of about 52,000 to the count that release 1.1 measured, with its causes (doc/plan.rst,
# Planned size). The final layout also gives the table of spare clusters for the integration notes.
PLANNED_CELLS = 53540

.PHONY: check-layout

check-layout: build/flow/5_eco.odb build/flow/6_final.odb
	python3 scripts/check_floorplan.py build/flow/5_eco.def --stage final --slices build/flow/2_place_slices.tsv \
	--spares build/flow/2_place_spares.tsv --cells $(PLANNED_CELLS) --platform $(PLATFORM_DIR)
	python3 scripts/check_floorplan.py build/flow/6_final.def --stage final --slices build/flow/2_place_slices.tsv \
	--spares build/flow/2_place_spares.tsv --cells $(PLANNED_CELLS) --platform $(PLATFORM_DIR) \
	--spare-table build/flow/6_final_spares.rst

# OWN CHECKS
# What the sign-off command does not measure: a shift through every scan chain of the stitched netlist, no
# unknown control output after both resets (RTL and synthesized netlist), and the SLVT share of the cells.
# The scan and threshold checks read the final stage unless CHECK_STAGE names another (2_place, say).
include tools/reset_check.mk

CHECK_STAGE ?= 6_final
MACRO_MODELS := $(wildcard macros/*.sv)
AT_REST_TB := tests/hxe_at_rest.sv
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
CELL_MODELS := $(foreach vt,R L SL,$(CELL_GROUPS:%=build/checks/cells/%_$(vt).v))

.PHONY: check-scan check-reset check-threshold

build/checks/%.v: build/flow/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	HXE_DATABASE=$< HXE_VERILOG=$@ $(ROUTER) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# The kit models only the RVT cells; the other flavours are copies under their own names.
# group, flavour
define cell_model
build/checks/cells/$(1)_$(2).v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(1)_RVT_TT_*.v)
	@test -n "$$<" || { echo "no kit model of the $(1) cells" >&2; exit 1; }
	@mkdir -p $$(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(2)/g' $$< > $$@
endef

$(foreach vt,R L SL,$(foreach group,$(CELL_GROUPS),$(eval $(call cell_model,$(group),$(vt)))))

check-scan: build/checks/$(CHECK_STAGE).v $(CELL_LIBERTY)
	python3 scripts/scan_shift.py $< --liberty $(CELL_LIBERTY) --models $(MACRO_MODELS) \
	--work build/checks/scan_$(CHECK_STAGE) --jobs 4

# design name, files
define reset_check
	@mkdir -p build/checks/reset
	@$(RESET_CHECK) tests/reset_check_tb.sv $(AT_REST_TB) $(2) $(MACRO_MODELS) $(call reset_check_library,$(CELL_MODELS)) \
	> build/checks/reset/$(1).log 2>&1; status=$$?; echo "reset check, $(1):"; tail -4 build/checks/reset/$(1).log; \
	test $$status -eq 0 && grep -q '^RESET CHECK PASS' build/checks/reset/$(1).log
endef

check-reset: tests/reset_check_tb.sv $(AT_REST_TB) build/synth/$(TOP).v $(CELL_MODELS)
	$(call reset_check,rtl,$(RTL))
	$(call reset_check,synth,build/synth/$(TOP).v)

# threshold-selftest passes only if the check fails on the 30% case and cannot run on the case without nets.
.PHONY: threshold-selftest

threshold-selftest: scripts/check_threshold.py tests/cases/threshold_bad.def tests/cases/threshold_nets_bad.def
	@python3 scripts/check_threshold.py tests/cases/threshold_nets_bad.def --platform $(PLATFORM_DIR) > /dev/null; \
	test $$? -eq 1 || { echo "threshold-selftest: the check passed the 30% case" >&2; exit 1; }
	@python3 scripts/check_threshold.py tests/cases/threshold_bad.def --platform $(PLATFORM_DIR) > /dev/null; \
	test $$? -eq 2 || { echo "threshold-selftest: the check ran without nets" >&2; exit 1; }
	@echo "threshold-selftest: the check fails on the 30% case and cannot run without nets"

check-threshold: build/flow/$(CHECK_STAGE).odb
	python3 scripts/check_threshold.py build/flow/$(CHECK_STAGE).def --platform $(PLATFORM_DIR)

# ECO LEVEL
include eco/eco.mk

# SPEED GRADE
include grade/grade.mk

# SQUARE DERIVATIVE
include square/square.mk

# POWER-RECOVERED LEVEL
include lp/lp.mk

# CONTINUOUS INTEGRATION
test: bench synth floorplan place equivalence early check floorplan-selftest threshold-selftest eco-bench eco-nets-selftest \
	grade-bench grade-place grade-early grade-check square-place square-early square-check lp-synth lp-place lp-early \
	lp-check lp-lockstep-short lp-lockstep-selftest lp-analysis-selftest

# SIGNOFF_ARGS passes options to the sign-off run, such as --record once a change has moved the figures.
# The five levels: release 1.3's first, then the ECO's, the speed grade's, the square derivative's and the
# power-recovered level's, each with the project's own checks.
signoff: gds equivalence-final check check-layout check-scan check-reset check-threshold power-sources-check \
	spare-table-check eco-checks grade-checks square-checks lp-checks $(POWER_VIEWS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	signoff run signoff/$(SQUARE_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) eco-clock-skew
	$(MAKE) grade-clock-skew
	$(MAKE) square-clock-skew
	$(MAKE) lp-clock-skew

clean:
	rm -rf build/synth build/flow build/equivalence build/signoff

FORCE:
