# TREE BEFORE SIZING
# The clock tree stage writes its database only after the buffers are sized and the timing is repaired. This
# session runs the stage script on the placed database up to its scan restitch, the first step after the
# tree and the macro buffers are in, writes the tree's cells and the sinks' arrivals on placement estimates
# there, and ends. HXE_OUT must be a scratch folder, since the stage would write its results into it.
set out_dir $::env(HXE_SKEW_DIR)
set clock_name $::env(HXE_CLOCK)
file mkdir $out_dir

proc write_tree_cells {} {
  global out_dir clock_name
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cells [open $out_dir/rebuilt_cells.tsv w]
  puts $cells [join {cell master x_um y_um} "\t"]
  set arrivals [open $out_dir/rebuilt_sinks.tsv w]
  puts $arrivals [join {pin arrival_ps} "\t"]
  set nets [list [get_nets -of_objects [get_ports $clock_name]]]
  set counts [dict create cells 0 sinks 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      set db_inst [$block findInst [get_full_name $cell]]
      set tree_cell [expr {![[$db_inst getMaster] isBlock] && ([get_property $master is_buffer]
        || [get_property $master is_inverter] || [get_property $master is_clock_gate])}]
      if {$tree_cell} {
        lassign [$db_inst getLocation] x y
        puts $cells [join [list [get_full_name $cell] [get_name $master] [format %.3f [expr {double($x) / $dbu}]] \
          [format %.3f [expr {double($y) / $dbu}]]] "\t"]
        dict incr counts cells
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
      if {!$tree_cell || [get_property $master is_clock_gate]} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts $arrivals [format "%s\t%.2f" [get_full_name $pin] [expr {($early + $late) / 2.0}]]
        dict incr counts sinks
      }
    }
  }
  close $cells
  close $arrivals
  puts "clock tree before sizing: [dict get $counts cells] cells, [dict get $counts sinks] sinks"
}

# The stage sources the scan procedures itself, so the restitch is replaced once that file is read.
trace add execution source leave {apply {{command code result operation} {
  if {[lindex $command 1] eq "flow/scan.tcl"} {
    rename scan_restitch_by_tree {}
    proc scan_restitch_by_tree {args} {
      write_tree_cells
      exit 0
    }
  }
}}}
source flow/3_cts.tcl
error "the clock tree stage ended without reaching its scan restitch"
