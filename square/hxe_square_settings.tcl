# FLOORPLAN
# The square slot of the node ASIC's second floorplan: release 1.3's core area as a square of 620 rows by
# 3,100 sites (167.4 um), fixed here rather than derived from the derivative's own netlist.
set CORE_ROWS 620
set CORE_SITES 3100
set CORE_ASPECT_RATIO 1.0
set MACRO_ARRANGEMENT square

# PINS
# West and east pins by the same order files on the new edges; the north edge keeps release 1.3's order, the
# scan ports among the load stream and APB pins included. The square die takes no frame.
set FRAME {}
set NORTH_PINS square/hxe_square_north.tcl

# PLACEMENT
set PLACE_SNAPSHOT 1

# SLICES
# The bands leave no rows free at the north edge: the derivative's control tiles have a spare flop within its
# bound without them (run slices-4).
set SLICE_NORTH_ROWS 0

# SPARE CELLS
# A grid of four by four over the square core, about 42 um between clusters as in release 1.3's six by three.
set SPARE_GRID {4 4}

# GLOBAL ROUTING
set ROUTE_REPAIR_DESIGN_OPTIONS {-slew_margin 20 -cap_margin 20}

# ECO
# The ECO stage repaired hold at FF to +9.05 ps on the routed database's parasitics, but the port path from
# dem_face[2] to the demand register then read +4.8 ps once its changed nets were routed, and +3.4 ps at
# sign-off, below the 5 ps that the top level keeps (square-trial-3). The derivative keeps 8 ps for the gap
# between the ECO stage and sign-off, where the other levels keep 4 ps.
set HOLD_SIGNOFF_ERROR 8
