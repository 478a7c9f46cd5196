# FLOORPLAN
# Release 1.3's die and pins, so that the grade drops into the same place in the node ASIC: FRAME in
# flow/settings.tcl.

# PLACEMENT
# The diagnosis of the grade reads the placement before its timing repair.
set PLACE_SNAPSHOT 1

# GLOBAL ROUTING
# The scan enable's leaf nets run up to 80 um, and repair on the global routes sized one driver for a slew
# that the detailed routes then took 16% over its limit of 320 ps at SS; a fifth of the limit is kept in hand.
set ROUTE_REPAIR_DESIGN_OPTIONS {-slew_margin 20 -cap_margin 20}

# SLICES
# The bands leave no rows free at the north edge: the grade's control tiles there have a spare flop within its
# bound without them (run slices-4).
set SLICE_NORTH_ROWS 0

# SPARE CELLS
# The grade's slice bands fill the reorder channel and the rows beside the staging macros, where the nearest
# free two-row site of four control tiles lies 35.1 to 42.5 um away (release 1.3: up to 33.7 um); the grade
# holds its spare flops to 45 um of every control tile.
set SPARE_CONTROL_BOUND 45

# ECO
# In one layout the load stream's beat gates 0 and 1 came out of sizing as ICGx8DC at RVT, whose 110 ps of setup
# left their enable from ld_valid 5.6 ps short at SS (run slices-3). The ECO stage gives every gate with a late
# enable an SLVT ICGx4, as release 1.5's placement repair had given the same gates.
set ECO_EDITS {grade/hxe_1g25_eco_gates.tcl}
