# POWER ANALYSIS OF RELEASE 1.4
# The power of release 1.4's final layout by part, unit, clock level, bank and toggle rate, with the estimated
# savings of clock gates, and the same tables for the level's final layout. Both read the sign-off runs and
# layouts under LP_ANALYSIS_BUILD, which may be another build's folder.
LP_ANALYSIS_BUILD ?= build
LP_ANALYSIS_RUN ?= $(LP_ANALYSIS_BUILD)/signoff/hxe-eco1
LP_ANALYSIS_DEF ?= $(LP_ANALYSIS_BUILD)/eco/flow/eco1_final.def
LP_ANALYSIS_LEVEL_RUN ?= $(LP_ANALYSIS_BUILD)/signoff/hxe-lp
LP_ANALYSIS_LEVEL_DEF ?= $(LP_ANALYSIS_BUILD)/lp/flow/6_final.def
LP_ANALYSIS_OUT = $(LP_DIR)/analysis
LP_ANALYSIS_CASE = tests/cases/power_banks_bad
POWER_BANKS = python3 scripts/power_banks.py --limits signoff/$(TOP).limits.toml

.PHONY: lp-analysis lp-analysis-level lp-analysis-selftest

lp-analysis: scripts/power_banks.py scripts/power_split.py
	@mkdir -p $(LP_ANALYSIS_OUT)
	@$(POWER_BANKS) --run $(LP_ANALYSIS_RUN) --def $(LP_ANALYSIS_DEF) > $(LP_ANALYSIS_OUT)/release_1_4.txt 2>&1; \
	status=$$?; cat $(LP_ANALYSIS_OUT)/release_1_4.txt; exit $$status

lp-analysis-level: scripts/power_banks.py scripts/power_split.py
	@mkdir -p $(LP_ANALYSIS_OUT)
	@$(POWER_BANKS) --run $(LP_ANALYSIS_LEVEL_RUN) --def $(LP_ANALYSIS_LEVEL_DEF) --no-estimates \
	> $(LP_ANALYSIS_OUT)/level.txt 2>&1; status=$$?; cat $(LP_ANALYSIS_OUT)/level.txt; exit $$status

# The bad case's activity file holds a line that the analysis cannot read, so it must stop there.
lp-analysis-selftest: scripts/power_banks.py $(wildcard $(LP_ANALYSIS_CASE)/* $(LP_ANALYSIS_CASE)/power/*)
	@mkdir -p $(LP_ANALYSIS_OUT)
	@$(POWER_BANKS) --run $(LP_ANALYSIS_CASE) --def $(LP_ANALYSIS_CASE)/layout.def \
	> $(LP_ANALYSIS_OUT)/selftest.log 2>&1; \
	status=$$?; cat $(LP_ANALYSIS_OUT)/selftest.log; test $$status -eq 1 && \
	grep -q 'activity.tcl:5: line not read' $(LP_ANALYSIS_OUT)/selftest.log || \
	{ echo "lp-analysis-selftest: the analysis did not stop on the bad activity line" >&2; exit 1; }
