# HOLD REPAIR
# laypnr's hold repair also pads endpoints that already meet the margin narrowly, beyond the margin that
# the settings derive. -hold_missed_only keeps it to the endpoints under that margin.
set HOLD_REPAIR_OPTIONS {-hold_missed_only}
