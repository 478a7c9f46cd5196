source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)
set stage_start [clock seconds]

# DESIGN AND TIMING
read_db $out/3_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(HXE_SDC)

# GLOBAL ROUTING
# M2 and M3 lose more capacity than the layers above: M2 carries most pin access to the cells'
# M1 pins, and M3 the short links between neighbouring rows.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set_global_routing_layer_adjustment M2 $ROUTING_ADJUSTMENT_M2
set_global_routing_layer_adjustment M3 $ROUTING_ADJUSTMENT_M3
set start [clock seconds]
global_route -congestion_report_file $out/4_route_congestion.rpt -verbose
puts "route: global routing [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage "route, global"

# REPAIR ON GLOBAL ROUTES
set start [clock seconds]
global_route -start_incremental
repair_design {*}$ROUTE_REPAIR_DESIGN_OPTIONS
# Setup repair here runs only where the global routes show a miss, since setup has gained about 20 ps
# from global to detailed routes on this block, and it changes only the cells of the failing paths. Sized
# for slack and area over the whole design, it had moved paths that met to SLVT (9.1% to 17.7% of the
# cells for a 5.3 ps miss), and the faster short paths then took hold buffers.
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $SETUP_MARGIN {*}$SETUP_REPAIR_OPTIONS
}
repair_hold $HOLD_MARGIN
detailed_placement
global_route -end_incremental
puts "route: repair on global routes [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage "route, repaired"

# ANTENNAS
# The kit states no antenna rules and has no diode cell, so this finds nothing unless the rules
# change; metal bridges are then the only cure.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}
puts "route: $antenna_violations antenna violations on global routes"

# FILL
# Filler and decap cells go in before the detailed route, so that the router sees their metal.
filler_placement $FILL_CELLS
global_connect
check_placement

# DETAILED ROUTING
set start [clock seconds]
detailed_route -output_drc $out/4_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
puts "route: detailed routing [expr {[clock seconds] - $start}] s"
global_connect
set antenna_violations [check_antennas]
detailed_route -check_only -output_drc $out/4_route_drc.rpt
puts "route: [count_markers $out/4_route_drc.rpt] router violations, $antenna_violations antenna violations"

# The router's patches are written before extraction, which drops them.
write_db $out/4_route.odb
write_def $out/4_route.def

# FIGURES
read_extracted_parasitics $out/4_route_own.spef
report_stage route
puts "route: stage [expr {[clock seconds] - $stage_start}] s"
