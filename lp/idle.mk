# IDLE POWER
# IDLE_ECO_FLOW and IDLE_LP_FLOW may name another build's layout folders, whose files make then only reads.
IDLE_DIR = build/idle
IDLE_START_NS = 500
IDLE_CYCLES = 4096
IDLE_MIN_ANNOTATED_PCT = 95
IDLE_ECO_FLOW ?= $(ECO_FLOW)
IDLE_LP_FLOW ?= $(LP_FLOW)
IDLE_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,$(CELL_GROUPS),\
	$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) $(POWER_VIEWS)
IDLE_OPENROAD = openroad -no_init -no_splash -exit -threads 4
IDLE_SCOPE = idle_power_tb/rest/dut

.PHONY: idle-power idle-power-selftest

# ACTIVITY AND POWER OF ONE LEVEL
# level, folder of the final layout, its stage name
define idle_level
$(IDLE_DIR)/$(1).vcd: tests/idle_power_tb.sv $(AT_REST_TB) $(2)/$(3).odb $(MACRO_MODELS) $(CELL_MODELS)
	@mkdir -p $$(@D)
	@echo "idle power, $(1): simulation of $(2)/$(3).v, log in $(IDLE_DIR)/$(1).log"
	@rm -f $$@
	@$$(IDLE_SIMULATOR) tests/idle_power_tb.sv $$(AT_REST_TB) $(2)/$(3).v $$(MACRO_MODELS) $$(call idle_library,$$(CELL_MODELS)) \
	+idle_start_ns=$$(IDLE_START_NS) +idle_cycles=$$(IDLE_CYCLES) +vcd=$$@ > $(IDLE_DIR)/$(1).log 2>&1 || \
	{ tail -20 $(IDLE_DIR)/$(1).log; rm -f $$@; exit 1; }
	@grep -q '^IDLE PASS' $(IDLE_DIR)/$(1).log || { tail -20 $(IDLE_DIR)/$(1).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "idle power, $(1): no dump written" >&2; exit 1; }

$(IDLE_DIR)/$(1).rpt: $(IDLE_DIR)/$(1).vcd scripts/idle_power.tcl $(IDLE_LIBERTY) $(SDC_FILES)
	@echo "idle power, $(1): power of $(2)/$(3).def, report in $$@"
	@HXE_THREADS=4 HXE_FIGURES=$(IDLE_DIR)/$(1).tsv HXE_MIN_ANNOTATED_PCT=$$(IDLE_MIN_ANNOTATED_PCT) \
	HXE_LIBERTY="$$(IDLE_LIBERTY)" HXE_LEF="$$(LEF)" HXE_DEF=$(2)/$(3).def HXE_SDC=$$(SDC_FUNC) \
	HXE_SPEF=$(2)/$(3)_own.spef HXE_SCOPE=$$(IDLE_SCOPE) HXE_VCD=$$< \
	$$(IDLE_OPENROAD) scripts/idle_power.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@grep -v '^\[WARNING STA-1212\]' $$@.log > $$@
	@grep '^idle power:' $$@
endef

$(eval $(call idle_level,hxe-eco1,$(IDLE_ECO_FLOW),eco1_final))
$(eval $(call idle_level,hxe-lp,$(IDLE_LP_FLOW),6_final))

idle-power: $(IDLE_DIR)/hxe-eco1.rpt $(IDLE_DIR)/hxe-lp.rpt scripts/idle_power_summary.py
	@python3 scripts/idle_power_summary.py --limits signoff/hxe.limits.toml \
	--min-annotated-pct $(IDLE_MIN_ANNOTATED_PCT) \
	--level hxe-eco1 $(IDLE_DIR)/hxe-eco1.tsv $(IDLE_DIR)/hxe-eco1.log \
	--level hxe-lp $(IDLE_DIR)/hxe-lp.tsv $(IDLE_DIR)/hxe-lp.log > $(IDLE_DIR)/summary.txt; \
	status=$$?; cat $(IDLE_DIR)/summary.txt; exit $$status

# BAD CASE
# A dump under the bench's scope (hxe_tb/dut), in which the reader finds none of the level's pins.
idle-power-selftest: tests/cases/idle_power_bad_scope.vcd scripts/idle_power.tcl $(IDLE_LIBERTY) $(SDC_FILES) \
	$(IDLE_LP_FLOW)/6_final.odb
	@mkdir -p $(IDLE_DIR)/selftest
	@HXE_THREADS=4 HXE_FIGURES=$(IDLE_DIR)/selftest/bad_scope.tsv HXE_MIN_ANNOTATED_PCT=$(IDLE_MIN_ANNOTATED_PCT) \
	HXE_LIBERTY="$(IDLE_LIBERTY)" HXE_LEF="$(LEF)" HXE_DEF=$(IDLE_LP_FLOW)/6_final.def HXE_SDC=$(SDC_FUNC) \
	HXE_SPEF=$(IDLE_LP_FLOW)/6_final_own.spef HXE_SCOPE=$(IDLE_SCOPE) HXE_VCD=$< \
	$(IDLE_OPENROAD) scripts/idle_power.tcl > $(IDLE_DIR)/selftest/bad_scope.log 2>&1; \
	status=$$?; grep '^idle power:\|^Error' $(IDLE_DIR)/selftest/bad_scope.log; \
	if [ $$status -ne 0 ] && grep -q '^idle power: the dump annotates 0 of' $(IDLE_DIR)/selftest/bad_scope.log && \
	grep -q 'idle power: FAIL, the dump annotates 0.00% of the pins' $(IDLE_DIR)/selftest/bad_scope.log; then \
	echo "idle-power-selftest: the check fails on a dump under another scope"; \
	else echo "idle-power-selftest: the check did not fail on its annotated share, $(IDLE_DIR)/selftest/bad_scope.log" >&2; \
	exit 1; fi
