# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows, M9 straps cross them, and a stack at every crossing
# feeds the rails, so M3 to M7 stay free for signals. M8 runs parallel to the rails, and
# a strap there would cut off every rail under it from its stacks, so M8 carries only the
# ring in the die margin, which joins the M9 straps along the north and south edges.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core_grid -layers {M8 M9} -widths $PDN_RING_WIDTH -spacings $PDN_RING_SPACING \
  -core_offsets $PDN_RING_OFFSET
add_pdn_stripe -grid core_grid -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $PDN_STRAP_WIDTH -pitch $PDN_STRAP_PITCH \
  -offset [expr {$PDN_STRAP_PITCH / 4}] -extend_to_core_ring

# Vias above M6 get a wider cut pitch than the generated default, which breaks the cut
# spacing rules of V6 to V8.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch $PDN_CUT_PITCH -max_columns $PDN_STACK_CUTS
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $PDN_CUT_PITCH

# MACRO GRIDS
# The macros' supply pins are M4 bars across their whole width; M9 straps pass over them.
define_pdn_grid -name macro_grid -macro -cells $MACRO_CELLS -voltage_domains CORE \
  -halo "$MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y"
add_pdn_connect -grid macro_grid -layers {M4 M9} -cut_pitch $PDN_CUT_PITCH -max_columns $PDN_STACK_CUTS

pdngen
