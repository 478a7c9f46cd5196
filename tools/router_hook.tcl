# HOLD REPAIR
# laypnr's hold repair also pads endpoints that already meet the margin narrowly, beyond the margin that
# the settings derive. -hold_missed_only keeps it to the endpoints under that margin.
set HOLD_REPAIR_OPTIONS {-hold_missed_only}

# SETUP REPAIR ON ROUTES
# Ahead of detailed routing laypnr sizes all cells together for slack and area once any endpoint fails,
# whatever their paths (RSZ-9969). -few_cells keeps it to the cells of the failing paths.
set SETUP_REPAIR_OPTIONS {-few_cells}
