source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set start $::env(HXE_START)
set out $::env(HXE_OUT)
set stage_start [clock seconds]

# DESIGN AND TIMING
read_db $out/eco1_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(HXE_SDC)

# CHECKS
check_placement
set antenna_violations [check_antennas]
detailed_route -check_only -output_drc $out/eco1_final_drc.rpt
set router_violations [count_markers $out/eco1_final_drc.rpt]
puts "final: $router_violations router violations, $antenna_violations antenna violations"

# NETLIST, DEF AND DATABASE
write_db $out/eco1_final.odb
write_def $out/eco1_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach pattern [concat $TAP_CELL_NAME $FILL_CELLS] {
      if {[string match $pattern $name]} {
        lappend physical_cells $name
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $out/eco1_final.v

# HELD NETS
puts [exec python3 eco/compare_nets.py --reference $start/6_final.def --layout $out/eco1_final.def \
  --nets $out/eco1_nets.txt]

# GDS
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set cell_gds {}
foreach flavour $VT_FLAVOURS {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach macro $MACRO_CELLS {
  lappend lef_files $platform/lef/$macro.lef
}
set start_time [clock seconds]
exec klayout -zz -r flow/gds.py -rd def_file=$out/eco1_final.def -rd gds_file=$out/eco1_final.gds \
  -rd tech_file=$platform/KLayout/asap7.lyt -rd lef_files=[join $lef_files] -rd cell_gds=[join $cell_gds] \
  -rd empty_cells=[join $GDS_EMPTY_CELLS |] -rd design=$DESIGN_NAME >& $out/eco1_final_gds.log
puts "final: GDS merge [expr {[clock seconds] - $start_time}] s"
puts [exec grep {^gds:} $out/eco1_final_gds.log]

# A DEF streamed from another folder than the one the layer map expects loses its signal vias with
# warnings only, so the cut shapes are counted against release 1.3's stream.
puts [exec python3 eco/gds_vias.py --reference $start/6_final.gds --layout $out/eco1_final.gds \
  --reference-def $start/6_final.def --layout-def $out/eco1_final.def --nets $out/eco1_nets.txt]

# REPORTS
read_extracted_parasitics $out/eco1_final_own.spef
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -corner slow -path_delay max -format full_clock_expanded
report_checks -corner fast -path_delay min -format full_clock_expanded
puts "final: stage [expr {[clock seconds] - $stage_start}] s"
if {$router_violations > 0 || $antenna_violations > 0} {
  error "final: $router_violations router violations and $antenna_violations antenna violations are left"
}
