# INPUTS
set DESIGN_NAME hxe
set LIB_DIR [expr {[info exists ::env(HXE_LIB_DIR)] ? $::env(HXE_LIB_DIR) : [file join [file dirname $::env(HXE_OUT)] lib]}]
set VT_FLAVOURS {L R SL}
set MACRO_CELLS {fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeram7_64x28 fakeregfile_64x64}

# FLOORPLAN
set CORE_UTILIZATION 52
set CORE_ASPECT_RATIO 0.5
set UTILIZATION_GROWTH 8
set MACRO_AREA_UM2 6977
set CORE_MARGIN 4.32
# Die and pins taken from another layout, for a level that must drop into that layout's place; empty
# derives them from the netlist. Every level on release 1.3's die keeps its die and pins, the scan ports
# included, so that each drops into the same place in the node ASIC's floorplan.
set FRAME grade/hxe_1g25_frame.tcl
# A core of a fixed size in rows and sites, for a level whose slot is given; empty derives it from the netlist.
set CORE_ROWS {}
set CORE_SITES {}
# Macro arrangement: "row" puts the nine macros in one row of columns for the 2:1 outline, "square" in the
# north and south lanes of the square outline.
set MACRO_ARRANGEMENT row
set PLACE_SITE asap7sc7p5t
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 0.81
set ROW_MIN_WIDTH 14
set REORDER_CHANNEL 17.28
set LINK_STORE_BAY_MIN 20.52
set STAGING_CHANNEL 24.84
set MACRO_PIN_KEEPOUT 2.16
# Space between stacked macros, two M4 tracks, so that their pins on the track grid keep M4 spacing
set MACRO_TRACK_GAP 0.096

# TAPS
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set TAP_RULE_UM 30

# PINS
set IO_PLACER_H {M4 M6}
set IO_PLACER_V {M5 M7}
set PIN_ORDER_WEST flow/pins_west.txt
set PIN_ORDER_EAST flow/pins_east.txt
# North pins in a given order, layer and place, for a level that keeps another layout's north edge; empty
# places them by group.
set NORTH_PINS {}

# POWER GRID
set PDN_RAIL_WIDTH 0.018
set PDN_STRAP_WIDTH 0.96
set PDN_STRAP_PITCH 3.0
set PDN_M8_WIDTH 0.144
set PDN_M8_ROWS 8
set PDN_CUT_PITCH 0.114
set PDN_STACK_CUTS 2
# Four cut columns into a macro bar keep each stack's M7 pad under M7's 0.64 um limit on horizontal width,
# and its M5 pad (0.366 um) off the even multiples of M5's minimum width that M5.W.3 forbids; five gave 0.48.
set PDN_MACRO_CUTS 4
set PDN_RING_WIDTH 0.96
set PDN_RING_SPACING 0.5
set PDN_RING_OFFSET 1.2
set PDN_LAYERS {M1 M2 M8 M9}
set M8_RESISTANCE 8.4e-3
set M9_RESISTANCE 8.9e-3

# ROUTING LAYERS
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# SCAN
set SCAN_CHAINS_CORE 16
set SCAN_CHAINS_APB 1
set SCAN_SYNC_FIRST_STAGE {sync.*meta}
# The enable is held in both modes, so only the slew limit of 320 ps at SS bounds a buffer's load. A
# BUFx12f takes 64 SE pins (65 fF) and its cluster's wire at about 120 ps.
set SCAN_EN_FANOUT 64
# Above the first level the loads are buffers spread over the die, so the wire sets the slew: a buffer that
# fed 50 of them over a quarter of the die reached 410 ps at SS.
set SCAN_EN_FANOUT_UPPER 8
set SCAN_EN_BUFFER BUFx12f_ASAP7_75t_R

# PLACEMENT
set PLACE_DENSITY 0.62
set GPL_TIMING_DRIVEN 1
set SLICE_DENSITY 0.6
set SLICE_BAND_ROWS 2
set SLICE_PIN_DEPTH 3
set SLICE_PATH_DEPTH 5
set SLICE_PASSES 2
set SETUP_MARGIN_PLACE 0
# Datapath register banks between the west and east ports, each a regular expression on the bank's name (the
# register's name without its bit indices). Operands, products, sums and packets go by their prefixes, less
# the one-bit stage valids of the pre-multiplier; the input queue's entries, the projection's half-spinor,
# scale and header, the prefetched link words and the rebuilt spinor's two beats by their names in the RTL.
set SLICE_BANKS {
  {(^|[./])(opnd|prod|sum|pkt)_(?!valid$)[A-Za-z0-9_]*$}
  {^u_tx_in\.g_entry\[[0-9]+\]\.beat[01]$}
  {^u_project\.hs_(data|scale|face|site|parity)$}
  {^u_link_fetch\.g_word\[[0-9]+\]\.link_word$}
  {^u_rx_rebuild\.(sp_out_data|beat_upper)$}
}
# Rows at the core's south edge that no slice band may take, where a level needs them for spare cells.
set SLICE_SOUTH_ROWS 0
# The same at the north edge. The APB and load control tiles lie against it, under the input queue's bands, and
# their spare clusters need free two-row sites there.
set SLICE_NORTH_ROWS 16
# A diagnosis of the placement reads it before timing repair from 2_place_unrepaired.def.
set PLACE_SNAPSHOT 0

# SPARE CELLS
# About 1% of the cells in clusters of 16 at the LVT threshold: a grid over the core, and a cluster more at each
# control tile (20 um square with 16 or more registers of one clock in the control units) with no spare flop of
# that clock within 12 um. The slice bands cover most of the core, so clusters stand at their edges.
set SPARE_GRID {6 3}
set SPARE_LOWER_ROW {flop SDFHx1_ASAP7_75t_L 2 nand NAND2x1_ASAP7_75t_L 2 nor NOR2x1_ASAP7_75t_L 2}
set SPARE_UPPER_ROW {aoi AOI21x1_ASAP7_75t_L 2 oai OAI21x1_ASAP7_75t_L 2 xor XOR2x2_ASAP7_75t_L 2 inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1}
set SPARE_TIE TIELOx1_ASAP7_75t_L
set SPARE_CONTROL_UNITS {u_apb_regs u_link_fetch u_link_load u_reorder u_tx_frame}
set SPARE_CONTROL_TILE 20
set SPARE_CONTROL_REGISTERS 16
set SPARE_CONTROL_DISTANCE 12
# Farthest that a control tile's registers may lie from a spare flop of their clock, held by the floorplan check.
set SPARE_CONTROL_BOUND 35
set SPARE_SPACING 8
set SPARE_SEARCH 40
# A grid cluster's flops take the clock of most scan flops within this distance.
set SPARE_CLOCK_RADIUS 10

# STAGES 3_CTS TO 6_FINAL
# Everything below is read by the clock tree, routing, ECO and final stages only.

# CORNERS
set CELL_LIBRARIES {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7*}

# CLOCK TREE
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CTS_BUFFERS {BUFx12f_ASAP7_75t_L}
# After the tree is built, each buffer takes the smallest of these that keeps the slew at the pins it drives
# within the aim, at the slow corner on placement estimates. Sign-off limits clock slew to 60 ps at typical,
# which is about 0.6 times the slow corner's, and extraction adds about a third to the estimate: an aim of
# 55 ps read 43.1 ps at sign-off (run ctsbuf). An empty list skips the pass.
# The tree keeps the builder's BUFx12f. Sizing down took release 1.3's skew from 28.4 to 76.3 ps
# (runs/clock_skew.rst), and on release 1.8's layout it left the load stream's port registers, behind their
# beat gates, up to 68 ps after the mean arrival at SS, over sign-off's 44.4 ps (run signoff-17).
set CTS_BUFFER_SIZES {BUFx12f_ASAP7_75t_L}
set CTS_SIZE_SLEW 55
set CTS_MAX_SKEW 30
# Slew at the register pins that the builder aims at, at the slow corner on placement estimates; empty takes
# the libraries' aim (37.5 ps).
set CTS_TREE_SLEW {}
# Sinks and span (um) of a leaf cluster that the builder fills up to; empty leaves its own choice.
set CTS_CLUSTER_SIZE {}
set CTS_CLUSTER_DIAMETER {}
# 1 moves every clock gate to the centre of its registers before the tree is built.
set CTS_GATES_AT_REGISTERS 0
# 1 moves the clock gates that have leaf buffers of their own onto the nearest register leaf nets, at most
# CTS_LEAF_GATES to a net and within CTS_LEAF_GATE_REACH um (Manhattan) of its buffer, once the tree is built.
set CTS_GATES_ON_LEAVES 0
# 0 lets the builder leave the levels of the tree under each clock gate unbalanced.
set CTS_BALANCE_LEVELS 1
set CTS_LEAF_GATES 4
set CTS_LEAF_GATE_REACH 12
set CTS_WIRE_LAYER M5
set MACRO_CLOCK_PINS {clk wclk rclk}
set MACRO_CLOCK_LEVELS_UP 0

# TIMING REPAIR
# Hold is repaired to the top level's margin plus the error of the wire estimates before extraction.
# The top level's flat timing reads hold inside a block a few ps worse than the block alone; of the
# endpoints that the placement estimate put within 10 ps of the margin, 99% lost at most 4 ps at
# sign-off and the worst 9 ps, which the ECO stage repairs on extracted wires.
set SETUP_MARGIN 0
set HOLD_MARGIN_TOP 5
set HOLD_ESTIMATE_ERROR 4
# The ECO stage picks the port budgets' reference pin once for both corners and before the parasitics are
# read, where sign-off picks one for each corner on extracted wires. An input path then reads worse at sign-off
# by the gap between the two pins' early clock arrivals: at most 1.4 ps at FF and 0.7 ps at SS over every port
# path of release 1.2 (run porthold-1, runs/hold_margin.rst), and 3.3 ps on one input path of run base0. The
# ECO keeps 4 ps more.
set HOLD_SIGNOFF_ERROR 4
set HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Options that only the router in use takes come from the tools' hook, where the make include names one.
set CTS_TREE_OPTIONS {}
set HOLD_REPAIR_OPTIONS {}
set SETUP_REPAIR_OPTIONS {}
if {[info exists ::env(HXE_ROUTER_HOOK)] && $::env(HXE_ROUTER_HOOK) ne ""} {
  source $::env(HXE_ROUTER_HOOK)
}

# GLOBAL ROUTING
# Slew and load repair on the global routes may keep part of each limit in hand for what detailed routing
# adds (repair_design's options).
set ROUTE_REPAIR_DESIGN_OPTIONS {}
set ROUTING_ADJUSTMENT 0.25
set ROUTING_ADJUSTMENT_M2 0.45
set ROUTING_ADJUSTMENT_M3 0.35

# DETAILED ROUTING AND FILL
set FILL_CELLS {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
set ECO_EDITS {}

# SUPPLY FEED POINTS
set BUMP_PITCH 40.0
set BUMP_PAD 16.0
set BUMP_SHIFT_X 0.0
set BUMP_SHIFT_Y 0.0

# GDS
set GDS_EMPTY_CELLS {fake.*}

# LEVEL SETTINGS
# A level built by the same stages with settings of its own names its file here, read last.
if {[info exists ::env(HXE_SETTINGS)] && $::env(HXE_SETTINGS) ne ""} {
  source $::env(HXE_SETTINGS)
}

# HOLD MARGINS
# Derived after the level's settings, so that a level that changes one of their parts gets the sums too.
set HOLD_MARGIN [expr {$HOLD_MARGIN_TOP + $HOLD_ESTIMATE_ERROR}]
set HOLD_MARGIN_ECO [expr {$HOLD_MARGIN_TOP + $HOLD_SIGNOFF_ERROR}]
