# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROW GEOMETRY
# Rails lie on the row edges, VSS and VDD in turn, one row height apart.
set grid_block [ord::get_db_block]
set grid_dbu [$grid_block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$grid_block getRows] 0] getSite] getHeight]) / $grid_dbu}]

# CORE GRID
# M1 and M2 rails follow the rows, and M9 straps cross them with a via stack at every
# crossing. M8 straps run along the rows in the gaps between rails, VSS and VDD in turn, and
# join every M9 strap of their net, so a bump's current spreads sideways to the straps beyond
# its pad. An M8 strap must cover no rail: over a rail of the other net it blocks that rail's
# stacks, and over one of its own net pdngen stops the stacks at M8 and joins the two
# parallel wires with a single via, which leaves the rail cut off (PDN-0179). The strap width
# keeps M8 spacing to the stack pads of both rails beside it.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core_grid -layers {M8 M9} -widths $PDN_RING_WIDTH -spacings $PDN_RING_SPACING \
  -core_offsets $PDN_RING_OFFSET
add_pdn_stripe -grid core_grid -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M8 -width $PDN_M8_WIDTH -pitch [expr {$PDN_M8_ROWS * $row_height}] \
  -spacing [expr {$PDN_M8_ROWS / 2 * $row_height - $PDN_M8_WIDTH}] -offset [expr {$row_height / 2}] \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer M9 -width $PDN_STRAP_WIDTH -pitch $PDN_STRAP_PITCH \
  -offset [expr {$PDN_STRAP_PITCH / 4}] -extend_to_core_ring

# Vias above M6 get a wider cut pitch than the generated default, which breaks the cut
# spacing rules of V6 to V8.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch $PDN_CUT_PITCH -max_columns $PDN_STACK_CUTS
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $PDN_CUT_PITCH
pdngen

# MACRO GRIDS
# The macros' supply pins are M4 bars across their whole width; M9 straps pass over them.
# A macro grid built with the core grid would clear the core's M8 straps from over the
# macros, and the M9 straps over a column of macros would then be fed only from its ends.
# So the macro grids come second, and their stacks take the bars that no M8 strap covers.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name macro_grid -macro -cells $MACRO_CELLS -voltage_domains CORE \
  -halo "$MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y"
add_pdn_connect -grid macro_grid -layers {M4 M9} -cut_pitch $PDN_CUT_PITCH -max_columns $PDN_MACRO_CUTS

pdngen
