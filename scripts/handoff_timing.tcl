source flow/settings.tcl
set corner $::env(HXE_CORNER)
set view $::env(HXE_VIEW)
set sdc $::env(HXE_TIMING_SDC)
if {$view ni {layout netlist top}} {
  error "timing: HXE_VIEW must be layout, netlist or top, not '$view'"
}

# CELLS OF ONE CORNER
foreach flavour $VT_FLAVOURS {
  foreach {group date} $CELL_LIBRARIES {
    read_liberty $LIB_DIR/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $LIB_DIR/$macro.lib
}

# DESIGN AND CONSTRAINTS
# layout: the final database in the router. netlist: the final netlist in the timer. top: the timing
# model under a top module that wires each of its pins to a port of the same name.
# The project's own constraints measure the clock tree as they are read, so the timer reads the
# parasitics first; the router times a load set after the parasitics wrongly, so it reads them last.
# Messages between the two marks belong to the constraints.
set ::clock_tree_built 1
if {$view eq "layout"} {
  read_db $::env(HXE_DATABASE)
  puts "TIMING SDC BEGIN $sdc"
  read_sdc $sdc
  puts "TIMING SDC END"
  read_spef $::env(HXE_SPEF)
} elseif {$view eq "netlist"} {
  read_verilog $::env(HXE_NETLIST)
  link_design $DESIGN_NAME
  read_spef $::env(HXE_SPEF)
  puts "TIMING SDC BEGIN $sdc"
  read_sdc $sdc
  puts "TIMING SDC END"
} else {
  read_liberty $::env(HXE_MODEL)
  read_verilog $::env(HXE_NETLIST)
  link_design $::env(HXE_TOP)
  puts "TIMING MODEL [llength [get_cells -quiet -filter "ref_name == $DESIGN_NAME" *]]"
  puts "TIMING SDC BEGIN $sdc"
  read_sdc $sdc
  puts "TIMING SDC END"
}

# FIGURES
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach port [get_ports *] {
  set figures {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend figures [get_property $port $property]
  }
  puts "TIMING PORT [get_full_name $port] [get_property $port direction] [join $figures " "]"
}
# The constraints as the timer holds them, every object by name.
if {[info exists ::env(HXE_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(HXE_WRITE_SDC)
}
puts "TIMING DONE"
