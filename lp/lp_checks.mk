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
