source flow/settings.tcl
set report_file $::env(HXE_REPORT)

# CELLS OF THE SLOW CORNER
foreach flavour $VT_FLAVOURS {
  foreach {group date} $CELL_LIBRARIES {
    read_liberty $LIB_DIR/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_${date}.lib
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $LIB_DIR/$macro.lib
}

# SHIFT MODE WITH SCAN_EN FREE
# Both modes hold scan_en by case analysis, so here it becomes an input that changes at the shift clock's edge
# at its port, with the driving cell that the constraints give it. Each domain's pins are timed from their
# own clock's edge. The clocks are declared asynchronous here because otherwise the 888.889 ps bound that
# the common constraints put between them would stand in for the shift period at every pin.
set ::clock_tree_built 1
read_db $::env(HXE_DATABASE)
read_sdc $::env(HXE_SDC)
set port [get_ports scan_en]
unset_case_analysis $port
set_input_delay 0 -clock core_clk $port
set_input_delay 0 -clock apb_clk -add_delay $port
set_clock_groups -asynchronous -group core_clk -group apb_clk
read_spef $::env(HXE_SPEF)

# SCAN-ENABLE PINS
# Followed from the port through buffers and inverters, whatever their names.
set enable_pins {}
set others {}
set inverted {}
set nets [list [get_nets -of_objects $port] 0]
while {[llength $nets] > 0} {
  set nets [lassign $nets net parity]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend nets [get_nets -of_objects $output] [expr {$parity ^ [get_property $master is_inverter]}]
    } elseif {[get_property [get_property $pin liberty_port] name] eq "SE"
              && ([get_property $master is_sequential] || [get_property $master is_clock_gate])} {
      lappend enable_pins $pin
      if {$parity} {
        lappend inverted [get_full_name $pin]
      }
    } else {
      lappend others "[get_full_name $pin] ([get_name $master])"
    }
  }
}
if {[llength $others] > 0} {
  error "scan_en reaches [llength $others] pins that are no scan enable, first [lindex $others 0]"
}
if {[llength $inverted] > 0} {
  error "scan_en reaches [llength $inverted] scan-enable pins inverted, first [lindex $inverted 0]"
}
if {[llength $enable_pins] == 0} {
  error "scan_en reaches no scan-enable pin"
}

# ARRIVALS AND CHECKS
# The latest arrival of either edge with the setup slack against the next edge of the pin's own shift clock,
# and the earliest with the hold slack against the edge at which scan_en changed.
proc finite {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}]
}
set rows {}
set missing {}
set counts {}
foreach pin $enable_pins {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_clock_gate] ? "clock gate" : "flop"}]
  set arrivals [lmap edge {rise fall} {get_property $pin arrival_max_$edge}]
  set slacks [lmap edge {rise fall} {get_property $pin slack_max_$edge}]
  set early [lmap edge {rise fall} {get_property $pin arrival_min_$edge}]
  set holds [lmap edge {rise fall} {get_property $pin slack_min_$edge}]
  set figures [concat $arrivals $slacks $early $holds]
  if {[llength $clocks] != 1 || [llength [lmap value $figures {expr {[finite $value] ? [continue] : $value}}]] > 0} {
    lappend missing "[get_full_name $pin] (clocks '$clocks', latest $arrivals, setup $slacks, earliest $early, hold $holds)"
    continue
  }
  dict incr counts "$kind [lindex $clocks 0]"
  lappend rows [list [get_full_name $pin] $kind [lindex $clocks 0] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$holds]]
}
if {[llength $missing] > 0} {
  error "[llength $missing] scan-enable pins lack an arrival or a check, first [lindex $missing 0]"
}

# CYCLES TO ALLOW
# One cycle when the change meets setup at the next edge, one more for every period that it misses by.
set period [get_property [get_clocks core_clk] period]
foreach clock [all_clocks] {
  if {[get_property $clock period] != $period} {
    error "the shift clocks have different periods"
  }
}
set latest [lindex [lsort -real -decreasing -index 3 $rows] 0]
set earliest [lindex [lsort -real -index 4 $rows] 0]
set tightest [lindex [lsort -real -index 5 $rows] 0]
set racing [lindex [lsort -real -index 6 $rows] 0]
set cycles [expr {[lindex $tightest 5] >= 0 ? 1 : 1 + int(ceil(-[lindex $tightest 5] / $period))}]

set handle [open $report_file w]
puts $handle "scan_en at SS, $::env(HXE_DATABASE) with $::env(HXE_SPEF) and $::env(HXE_SDC), scan_en free"
puts $handle ""
puts $handle "| pins | count |"
puts $handle "|---|---|"
foreach key [lsort [dict keys $counts]] {
  puts $handle "| $key | [dict get $counts $key] |"
}
puts $handle "| all | [llength $rows] |"
puts $handle ""
puts $handle "| figure | ps | pin |"
puts $handle "|---|---|---|"
puts $handle [format "| latest arrival | %.1f | %s |" [lindex $latest 3] [lindex $latest 0]]
puts $handle [format "| earliest arrival | %.1f | %s |" [lindex $earliest 4] [lindex $earliest 0]]
puts $handle [format "| least setup slack at the next edge | %.1f | %s |" [lindex $tightest 5] [lindex $tightest 0]]
puts $handle [format "| least hold slack at the edge of the change | %.1f | %s |" [lindex $racing 6] [lindex $racing 0]]
puts $handle [format "| shift period | %.1f | |" $period]
puts $handle ""
puts $handle "SCAN ENABLE CYCLES $cycles"
puts $handle ""
puts $handle "Latest pin, as timed:"
close $handle
report_checks -to [get_pins [lindex $latest 0]] -path_delay max -format full_clock_expanded -digits 1 >> $report_file

set handle [open [file rootname $report_file].tsv w]
puts $handle "pin\tkind\tclock\tlatest_ps\tearliest_ps\tsetup_slack_ps\thold_slack_ps"
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts $handle [join [lmap value $row {if {[string is double -strict $value]} {format %.2f $value} else {set value}}] "\t"]
}
close $handle
puts "scan enable: [llength $rows] pins, latest [format %.1f [lindex $latest 3]] ps, cycles $cycles"
