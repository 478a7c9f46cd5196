# LOCKSTEP SIMULATION
# Release 1.4's RTL and the power-recovered level's RTL run side by side under tests/lockstep_hxe.sv, which
# takes the place of hxe, gives the bench release 1.4's outputs and compares every output port before each
# edge of either clock. Each copy is patched under build/lp/lockstep and its modules renamed with a prefix,
# so that both elaborate together. The runs are the bench's runs from design.json and the directed reset test
# tests/lockstep_reset_tb.sv. A run passes when the simulator exits 0, the bench's last line is BENCH PASS and
# the lockstep's summary follows it.
LOCKSTEP_DIR = build/lp/lockstep
LOCKSTEP_LEVEL_PATCHES = $(ECO_PATCHES) lp/hxe_lp_rtl.patch
LOCKSTEP_CASES = lp_count_gate_no_credit lp_word_gate_no_reset
LOCKSTEP_CELLS = build/checks/cells/SEQ_R.v
LOCKSTEP_SHORT_RUNS = test=smoke test=reset_core test=reset_apb reset_directed
LOCKSTEP_TESTS = tests/lockstep_hxe.sv tests/lockstep_reset_tb.sv scripts/prefix_modules.py

.PHONY: lp-lockstep lp-lockstep-short lp-lockstep-selftest

# PATCHED AND RENAMED COPIES
# folder, patches, module prefix
define lockstep_copy
$(1)/sources.sha256: $(RTL) $(BENCH_FILES) design.json $(2) scripts/prefix_modules.py FORCE
	$$(call record_hash,prefix=$(3))

$(1)/files.txt: $(1)/sources.sha256
	@rm -rf $(1)/patched $(1)/renamed
	@mkdir -p $(1)/patched
	@cp --parents $(RTL) $(BENCH_FILES) $(1)/patched
	@for patch in $(2); do \
	patch -d $(1)/patched -p1 --forward --no-backup-if-mismatch --reject-file=- < $$$$patch > $(1)/patch.log 2>&1 || \
	{ cat $(1)/patch.log; echo "lockstep: $$$$patch does not apply" >&2; exit 1; }; done
	@python3 scripts/prefix_modules.py --prefix $(3) --out $(1)/renamed $(addprefix $(1)/patched/,$(RTL))
	@echo $(addprefix $(1)/renamed/,$(notdir $(RTL))) > $$@
endef

$(eval $(call lockstep_copy,$(LOCKSTEP_DIR)/release,$(ECO_PATCHES),eco1_))
$(eval $(call lockstep_copy,$(LOCKSTEP_DIR)/level,$(LOCKSTEP_LEVEL_PATCHES),lp_))
$(foreach case,$(LOCKSTEP_CASES),$(eval $(call lockstep_copy,$(LOCKSTEP_DIR)/$(case),\
	$(LOCKSTEP_LEVEL_PATCHES) tests/cases/$(case).patch,lp_)))

# RUNS
# The bench comes from release 1.4's copy, with the ECO's bench patch. Each run is one line of runs.txt: its
# name, then the top and the files after the two copies, then the plusargs. The simulator reads /dev/null, so
# that it cannot read the list.
$(LOCKSTEP_DIR)/runs.txt: design.json $(LOCKSTEP_DIR)/release/files.txt
	@python3 -c 'import json; design = json.load(open("design.json")); \
	period = design["clocks"][0]["period_ns"]; \
	bench = " ".join("$(LOCKSTEP_DIR)/release/patched/" + name for name in design["bench"]["files"]); \
	runs = ["%s|hxe_tb|%s|%s +period_ns=%s" % (plusargs.replace("+", "").replace(" ", ","), bench, plusargs, period) \
	for plusargs in design["bench"]["plusargs"]]; \
	runs.append("reset_directed|lockstep_reset_tb|tests/lockstep_reset_tb.sv|"); \
	print("\n".join(runs))' > $@
	@test $$(wc -l < $@) -gt 1 || { echo "lockstep: design.json lists no bench run" >&2; rm -f $@; exit 1; }

# runs file, folder of the level's copy, folder of the logs, what the summary names
lockstep_runs = rm -rf $(3); mkdir -p $(3); failed=0; runs=0; \
	while IFS='|' read -r name top files plusargs; do \
	log=$(3)/$$name.log; runs=$$((runs + 1)); \
	$(LOCKSTEP_SIMULATOR) $(call lockstep_top,$$top) $(wildcard macros/*.sv) $$(cat $(LOCKSTEP_DIR)/release/files.txt) \
	$$(cat $(2)/files.txt) tests/lockstep_hxe.sv $$files $(call lockstep_library,$(LOCKSTEP_CELLS)) $$plusargs \
	< /dev/null > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 2 $$log | head -n 1)" = "BENCH PASS" ] && \
	tail -n 1 $$log | grep -q '^LOCKSTEP PASS:'; then \
	echo "pass  $$name: $$(tail -n 1 $$log | sed 's/^LOCKSTEP PASS: //')"; \
	else echo "FAIL  $$name, $$log: $$(grep -m 1 -E '^(LOCKSTEP FAIL|ERROR)' $$log || echo "exit $$status, no pass line")"; \
	failed=$$((failed + 1)); fi; \
	done < $(1); \
	test $$failed -eq 0 || { echo "$(4): $$failed of $$runs runs failed" >&2; exit 1; }; \
	echo "$(4): $$runs runs passed"

lp-lockstep: $(LOCKSTEP_DIR)/runs.txt $(LOCKSTEP_DIR)/level/files.txt $(LOCKSTEP_TESTS) $(LOCKSTEP_CELLS)
	@$(call lockstep_runs,$<,$(LOCKSTEP_DIR)/level,$(LOCKSTEP_DIR)/level/logs,lp-lockstep)

# The directed test, the bench's smoke run and its two runs with a reset in mid-traffic.
$(LOCKSTEP_DIR)/short_runs.txt: $(LOCKSTEP_DIR)/runs.txt
	@for name in $(LOCKSTEP_SHORT_RUNS); do \
	grep "^$$name|" $< || { echo "lockstep: $$name is not a run of design.json" >&2; exit 1; }; done > $@

lp-lockstep-short: $(LOCKSTEP_DIR)/short_runs.txt $(LOCKSTEP_DIR)/level/files.txt $(LOCKSTEP_TESTS) $(LOCKSTEP_CELLS)
	@$(call lockstep_runs,$<,$(LOCKSTEP_DIR)/level,$(LOCKSTEP_DIR)/level/logs_short,lp-lockstep-short)

# BAD CASES
# The level itself must pass the short runs first. Each case in tests/cases is then patched on top of the
# level's RTL and goes through the same runs. It is caught when at least one run ends on a lockstep difference
# and every other run passes. A run that fails in any other way (a build fault, a crash, a bench error) leaves
# the case unjudged, and the self-test fails.
lp-lockstep-selftest: lp-lockstep-short $(LOCKSTEP_CASES:%=$(LOCKSTEP_DIR)/%/files.txt)
	@missed=0; \
	for case in $(LOCKSTEP_CASES); do \
	( $(call lockstep_runs,$(LOCKSTEP_DIR)/short_runs.txt,$(LOCKSTEP_DIR)/$$case,$(LOCKSTEP_DIR)/$$case/logs,$$case) ) > \
	$(LOCKSTEP_DIR)/$$case/selftest.log 2>&1; \
	caught=$$(grep -l '^LOCKSTEP FAIL:' $(LOCKSTEP_DIR)/$$case/logs/*.log | wc -l); \
	failed=$$(grep -c '^FAIL ' $(LOCKSTEP_DIR)/$$case/selftest.log); \
	if [ $$caught -gt 0 ] && [ $$caught -eq $$failed ]; then \
	echo "caught  $$case in $$caught of $$(wc -l < $(LOCKSTEP_DIR)/short_runs.txt) runs"; \
	grep -H '^LOCKSTEP FAIL:' $(LOCKSTEP_DIR)/$$case/logs/*.log | sed 's|^.*/\([^/]*\)\.log:|        \1: |'; \
	else echo "MISSED  $$case: $$caught runs differ of $$failed failed, $(LOCKSTEP_DIR)/$$case/selftest.log"; \
	missed=$$((missed + 1)); fi; \
	done; \
	test $$missed -eq 0 || { echo "lp-lockstep-selftest: $$missed bad cases not caught" >&2; exit 1; }; \
	echo "lp-lockstep-selftest: every bad case caught"
