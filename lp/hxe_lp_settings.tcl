# FLOORPLAN
# Release 1.3's die and pins, so that the level drops into the same place in the node ASIC: FRAME in
# flow/settings.tcl.

# PLACEMENT
# The placement before its timing repair is kept for the diagnosis of the gates' enables.
set PLACE_SNAPSHOT 1

# SLICES
# The deframer's and the reorder's packet bands reached the core's south edge in the first placement, where
# release 1.3's bands left about 17 rows (4.7 um) under the east half, the only free two-row sites below the
# reorder's tag and valid registers and the link word. Without them the nearest spare flop lay 59 to 73 um
# from three control tiles there, and with two rows 35.6 um from two more. The bands leave 16 rows. At the
# north edge they leave none: the level's control tiles there have a spare flop within its bound without them
# (run slices-4).
set SLICE_SOUTH_ROWS 16
set SLICE_NORTH_ROWS 0

# SPARE CELLS
# The level's worst control tile has a spare flop 35.6 um away (tile 8,2, run slices-4), so it keeps a bound of
# its own rather than release 1.3's 35 um.
set SPARE_CONTROL_BOUND 36

# CLOCK TREE
# Release 1.4's tree, with the sizing pass aimed at 65 ps at SS on placement estimates. Sign-off holds the
# register clock pins to 60 ps at TT, and the base's aim of 55 ps read 43.1 ps there (run ctsbuf), so 65 ps
# should read about 51 ps. The gates stay on leaf buffers of their own: moved onto the register leaves they
# saved 0.013 mW and put the deframers' buffer registers 79 ps after the mean clock arrival (run lp-2).
set CTS_BUFFER_SIZES {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_SIZE_SLEW 65

# TIMING REPAIR
# Sign-off takes the port budgets from the register clock pin nearest the mean arrival, which on this level
# can sit behind a clock gate, and read the receive inputs 8.1 ps worse at FF than the ECO stage (run lp-3:
# 1.2 ps left on rx_data against 9.3 ps at the ECO). The ECO keeps 12 ps more for that gap, so the top level
# keeps its 5 ps.
set HOLD_SIGNOFF_ERROR 12
