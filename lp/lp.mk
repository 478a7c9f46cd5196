# POWER-RECOVERED LEVEL (release 1.7)
# Release 1.4's function at 1.125 GHz in release 1.3's frame, with the logic and clock brought down by clock
# gates. The level's sources are copies under build/lp/src with the ECO's patches and lp/hxe_lp_rtl.patch
# applied, its synthesis infers gates on the banks that have an enable in the RTL, and its layout comes from
# the stages in flow/ with the settings of lp/hxe_lp_settings.tcl, read after flow/settings.tcl.
LP_NAME = hxe_lp
LP_DIR = build/lp
LP_SRC = $(LP_DIR)/src
LP_PATCHES = $(ECO_PATCHES) lp/$(LP_NAME)_rtl.patch
LP_RTL := $(RTL:%=$(LP_SRC)/%)
LP_DESIGN = $(LP_DIR)/design.json
LP_SETTINGS = lp/$(LP_NAME)_settings.tcl

# Synthesis puts a gate on a bank of at least LP_GATE_BITS bits with one enable, and up to LP_GATE_MAX_BITS
# behind one gate. A gate with its clock running costs about 4.4 uW at TT on release 1.3's floorplan, 1.07 uW
# in the gate and the rest in the free-running leaf that reaches it, against about 1.35 uW for a flop's clock
# pin, so a bank that is open half the time pays for its gate from about seven bits.
LP_GATE_BITS = 8
LP_GATE_MAX_BITS = 64

.PHONY: lp-sources lp-synth

# PATCHED SOURCES
$(LP_DIR)/sources.sha256: $(RTL) $(BENCH_FILES) design.json $(LP_PATCHES) scripts/level_design.py FORCE
	$(call record_hash,)

$(LP_DESIGN): $(LP_DIR)/sources.sha256
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp --parents $(RTL) $(BENCH_FILES) $(LP_SRC)
	@for patch in $(LP_PATCHES); do \
	patch -d $(LP_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch > $(LP_DIR)/patch.log 2>&1 || \
	{ cat $(LP_DIR)/patch.log; echo "lp: $$patch does not apply to the locked sources" >&2; exit 1; }; done
	@python3 scripts/level_design.py --prefix $(LP_SRC) --out $@
	@echo "lp: $(LP_PATCHES) applied under $(LP_SRC)"

$(LP_RTL): $(LP_DESIGN) ;

lp-sources: $(LP_DESIGN)

# SYNTHESIS WITH INFERRED GATES
$(LP_DIR)/synth/inputs.sha256: tools/synth.tcl tools/tools.mk $(LP_RTL) $(SDC_FILES) $(LIBERTY) FORCE
	$(call record_hash,NUM_CMUL=$(NUM_CMUL) GATE_BITS=$(LP_GATE_BITS) GATE_MAX_BITS=$(LP_GATE_MAX_BITS))

$(eval $(call synthesis,$(LP_DIR)/synth,$(LP_RTL),$(SDC_FUNC),the power-recovered $(TOP),HXE_GATE_BITS=$(LP_GATE_BITS) HXE_GATE_MAX_BITS=$(LP_GATE_MAX_BITS)))

lp-synth: $(LP_DIR)/synth/$(TOP).v

include lp/lockstep.mk

# LAYOUT STAGES
LP_FLOW = $(LP_DIR)/flow
LP_FRAME = $(RELEASE_FRAME)
LP_FLOW_ENV = HXE_OUT=$(LP_FLOW) HXE_NETLIST=$(LP_DIR)/synth/$(TOP).v HXE_SDC=$(SDC_FUNC) \
	HXE_THREADS=$(FLOW_THREADS) HXE_ROUTER_HOOK=$(ROUTER_HOOK) HXE_ECO_SPEF=$(LP_FLOW)/4_route.spef \
	HXE_SETTINGS=$(LP_SETTINGS) HXE_LIB_DIR=build/lib PLATFORM_DIR=$(PLATFORM_DIR)

# stage, previous stage, other inputs
lp_stage = $(call layout_stage,$(LP_FLOW),$(1),$(2),$(LP_DIR)/synth/$(TOP).v $(SDC_FILES) $(LP_SETTINGS) \
	$(LP_FRAME),$(3),LP_FLOW_ENV)

$(eval $(call lp_stage,1_floorplan,))
$(eval $(call lp_stage,2_place,1_floorplan))
$(eval $(call lp_stage,3_cts,2_place))
$(eval $(call lp_stage,4_route,3_cts))
$(eval $(call lp_stage,5_eco,4_route,$(LP_FLOW)/4_route.spef))
$(eval $(call lp_stage,6_final,5_eco))
$(eval $(call extraction,$(LP_FLOW)/4_route.spef,$(LP_FLOW)/4_route,stamp))

.PHONY: lp-floorplan lp-place lp-cts lp-route lp-final

lp-floorplan: $(LP_FLOW)/1_floorplan.odb
lp-place: $(LP_FLOW)/2_place.odb
lp-cts: $(LP_FLOW)/3_cts.odb
lp-route: $(LP_FLOW)/4_route.odb
lp-final: $(LP_FLOW)/6_final.odb

$(LP_FLOW)/2_place_unrepaired.def: $(LP_FLOW)/2_place.odb

# BENCH, CHECKS AND HAND-OFF
include lp/lp_checks.mk

# IDLE POWER OF RELEASE 1.4 AND THE LEVEL
include lp/idle.mk

# POWER ANALYSIS
include lp/analysis.mk
