source flow/settings.tcl
source flow/scan.tcl
source flow/slices.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)

# DESIGN AND TIMING
read_db $out/1_floorplan.odb
foreach flavour $VT_FLAVOURS {
  foreach file [glob $LIB_DIR/asap7sc7p5t_*_${flavour}VT_SS_nldm_*.lib] {
    read_liberty $file
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $LIB_DIR/$macro.lib
}
read_sdc $::env(HXE_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $M8_RESISTANCE -capacitance 1e-10
set_layer_rc -layer M9 -resistance $M9_RESISTANCE -capacitance 1e-10
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# GLOBAL PLACEMENT
# The scan enable tree is built by location after placement, so repair leaves it alone here.
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_enable
set start [clock seconds]
global_placement -timing_driven -density $PLACE_DENSITY
puts "place: global placement [expr {[clock seconds] - $start}] s"

# SCAN CHAINS BY LOCATION
scan_stitch $SCAN_CHAINS_CORE $SCAN_CHAINS_APB $SCAN_SYNC_FIRST_STAGE
unset_dont_touch $scan_enable
scan_enable_tree $SCAN_EN_FANOUT $SCAN_EN_BUFFER

# DATAPATH SLICES
place_slices $SLICE_PREFIXES $SLICE_COUNT $SLICE_REGIONS $SLICE_DENSITY

# LOGIC AROUND THE SLICES
set start [clock seconds]
global_placement -incremental -density $PLACE_DENSITY
puts "place: incremental placement [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns

write_db $out/2_place.odb
write_def $out/2_place.def

# CONGESTION ESTIMATE
# Global routing only for its report; nothing of it is kept in the files above.
global_route -congestion_report_file $out/2_place_congestion.rpt -allow_congestion
