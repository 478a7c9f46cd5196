# MODEL CHECKING
# Each Murphi model is checked as written, and once for each faulty variant listed below. A variant turns
# one design constant of the model false and must fail with its own message, so that a check that has
# stopped seeing its fault fails the target. Every run is cut off after five minutes.
MODEL_OUT := build/model
MODEL_THREADS ?= 4
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model

# model, run name, constant to turn false (empty for the model as written), message expected (empty: pass)
define model_run
$(MODEL_OUT)/$(2).done: model/$(1).m model/model.mk
	@mkdir -p $(MODEL_OUT)
	@rm -f $$@
	sed -e '$(if $(3),s/^  $(3): true;/  $(3): false;/)' $$< > $(MODEL_OUT)/$(2).m
	$(if $(3),@grep -q '^  $(3): false;' $(MODEL_OUT)/$(2).m || { echo "$(2): no constant $(3)" >&2; exit 1; })
	rumur --quiet --threads $(MODEL_THREADS) $(RUMUR_OPTIONS_$(1)) --output $(MODEL_OUT)/$(2).c $(MODEL_OUT)/$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(2) $(MODEL_OUT)/$(2).c -lpthread
	@echo "$(2): checking, log in $(MODEL_OUT)/$(2).log"
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(2) > $(MODEL_OUT)/$(2).log 2>&1 || status=$$$$?; \
	grep -A2 '^State Space Explored' $(MODEL_OUT)/$(2).log | tail -1; \
	if [ $$$$status -eq 124 ]; then echo "$(2): ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	$(if $(4),\
	if [ $$$$status -eq 0 ]; then echo "$(2): the faulty variant passed" >&2; exit 1; fi; \
	grep -q '$(4)' $(MODEL_OUT)/$(2).log || { echo "$(2): failed but not with '$(4)'" >&2; exit 1; }; \
	echo "$(2): fails as expected ($(4))",\
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(2).log; then \
	grep -B2 -A4 'error trace for' $(MODEL_OUT)/$(2).log >&2; echo "$(2): FAILED" >&2; exit 1; fi; \
	echo "$(2): passed")
	@touch $$@

model: $(MODEL_OUT)/$(2).done
endef

# LOOKUP AND ALLOCATE PIPELINE
# A cycle model always has an idle move, so a deadlock is a state whose every move leaves it unchanged.
$(eval $(call model_run,hxe_lookup,hxe_lookup,,))
$(eval $(call model_run,hxe_lookup,hxe_lookup_late_clear,CLEAR_IN_COMPARE_CYCLE,))
$(eval $(call model_run,hxe_lookup,hxe_lookup_no_compare_retry,RETRY_IN_COMPARE_CYCLE,deadlock))
$(eval $(call model_run,hxe_lookup,hxe_lookup_macro_valid,COMPARE_VALID_FROM_FLOP,two ways hit))
$(eval $(call model_run,hxe_lookup,hxe_lookup_unmerged_row,WRITE_MERGED_ROW,two ways hit))
$(eval $(call model_run,hxe_lookup,hxe_lookup_late_valid,VALID_AT_GRANT,way allocated twice))
$(eval $(call model_run,hxe_lookup,hxe_lookup_no_reserve,OUTPUT_RESERVED,result with no output entry))

# RECEIVE PROTOCOL
# Here every move changes the state but the last, so a deadlock is a state with no move at all.
RUMUR_OPTIONS_hxe_messages := --deadlock-detection stuck

$(eval $(call model_run,hxe_messages,hxe_messages,,))
$(eval $(call model_run,hxe_messages,hxe_messages_full_sweeps,CHECKERBOARD_SWEEPS,deadlock))
$(eval $(call model_run,hxe_messages,hxe_messages_early_credits,LINK_STARTS_WITHOUT_CREDITS,packet arrives while the deframer is in reset))
$(eval $(call model_run,hxe_messages,hxe_messages_relayed_credits,LINK_LAYER_BUFFERS,tx_credit with no packet outstanding))

# REFERENCE MODEL
# Its self-check, then the committed cases against what the model gives now.
.PHONY: reference

reference:
	python3 model/hxe_model.py
	python3 model/gen_cases.py --check
