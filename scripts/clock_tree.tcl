source flow/settings.tcl
set out_dir $::env(HXE_SKEW_DIR)
set clock_name $::env(HXE_CLOCK)
file mkdir $out_dir

# DESIGN AT THE SLOW CORNER
foreach flavour $VT_FLAVOURS {
  foreach {group date} $CELL_LIBRARIES {
    read_liberty $LIB_DIR/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_${date}.lib
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $LIB_DIR/$macro.lib
}
read_db $::env(HXE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(HXE_SDC)
read_spef $::env(HXE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO OUTLINES
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ARRIVALS
# A pin's arrival is the mean of its early and late rising arrival, derates included, which is the figure
# that sign-off lists for every sink.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      error "no rising arrival at [get_full_name $pin]"
    }
  }
  return [expr {($early + $late) / 2.0}]
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc unit_of {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  return [lindex [split $name .] 0]
}

# WIRE OF A NET
# Length by layer along the segments' centre lines, and the part of it that lies over a macro.
proc net_wire {db_net} {
  global macro_boxes
  set lengths [dict create]
  set over 0
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    error "clock net [$db_net getName] has no routed wire"
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [$shape getLength]
    dict incr lengths $layer $length
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    foreach box $macro_boxes {
      lassign $box mx0 my0 mx1 my1
      if {$x1 <= $mx0 || $x0 >= $mx1 || $y1 <= $my0 || $y0 >= $my1} {
        continue
      }
      if {$x1 - $x0 >= $y1 - $y0} {
        set inside [expr {min($x1, $mx1) - max($x0, $mx0)}]
      } else {
        set inside [expr {min($y1, $my1) - max($y0, $my0)}]
      }
      set over [expr {$over + min($inside, $length)}]
    }
  }
  return [list $lengths $over [$wire getLength]]
}

# TREE WALK
# From the clock port through buffers, inverters and clock gates. Every other load is a sink: a flop, a
# spare flop or a macro clock pin; a clock gate's own clock pin is listed as a sink of kind gate too.
proc walk_tree {port_name} {
  global tree_nets sinks
  set tree_nets {}
  set sinks {}
  set port_net [get_nets -of_objects [get_ports $port_name]]
  set front [list [list $port_net 0 - {} {} -]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net level gate driver input parent
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      lappend tree_nets [list $net $level $gate $driver $input $parent $loads]
      foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_lib_cells -of_objects $cell]
        set db_inst [[ord::get_db_block] findInst $name]
        if {[[$db_inst getMaster] isBlock]} {
          lappend sinks [list $pin macro $level $net $gate]
        } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend next [list [get_nets -of_objects $output] [expr {$level + 1}] $gate $output $pin [get_full_name $net]]
        } elseif {[get_property $master is_clock_gate]} {
          lappend sinks [list $pin gate $level $net $gate]
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend next [list [get_nets -of_objects $output] [expr {$level + 1}] $name $output $pin [get_full_name $net]]
        } elseif {[get_property $master is_sequential]} {
          set kind [expr {[string match spare_* $name] ? "spare" : "flop"}]
          lappend sinks [list $pin $kind $level $net $gate]
        } else {
          error "clock net [get_full_name $net] drives [get_full_name $pin] ([get_name $master]), which is no\
            buffer, gate or register"
        }
      }
    }
    set front $next
  }
}

# NETS AND SINKS TO FILES
# Each tree net with its driver, loads, wire, capacitance and the time that its stage adds: from the
# arrival at the driver's input to the latest arrival at its loads.
proc write_tree {tag} {
  global tree_nets sinks out_dir
  set handle [open $out_dir/tree_nets_$tag.tsv w]
  puts $handle [join {net parent level gate driver cell x_um y_um fanout buffers gates registers macros input_ps \
    output_ps earliest_load_ps latest_load_ps slew_ps capacitance_ff wire_um over_macro_um layers} "\t"]
  set leaf_input [dict create]
  foreach entry $tree_nets {
    lassign $entry net level gate driver input parent loads
    set net_name [get_full_name $net]
    set db_net [[ord::get_db_block] findNet $net_name]
    if {$driver eq ""} {
      set driver_name $net_name
      set cell_name port
      set place [list - -]
      set input_time 0.0
      set output_time 0.0
    } else {
      set cell [get_cells -of_objects $driver]
      set driver_name [get_full_name $cell]
      set cell_name [get_name [get_lib_cells -of_objects $cell]]
      set place [inst_center [[ord::get_db_block] findInst $driver_name]]
      set input_time [arrival $input]
      set output_time [arrival $driver]
    }
    set counts [dict create buffer 0 gate 0 register 0 macro 0]
    set times {}
    set slews {}
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict incr counts macro
      } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        dict incr counts buffer
      } elseif {[get_property $master is_clock_gate]} {
        dict incr counts gate
      } else {
        dict incr counts register
      }
      lappend times [arrival $pin]
      lappend slews [get_property $pin slew_max]
      dict set leaf_input [get_full_name $pin] $input_time
    }
    lassign [net_wire $db_net] lengths over total
    set layers [lmap layer [lsort [dict keys $lengths]] {format "%s:%s" $layer [um [dict get $lengths $layer]]}]
    puts $handle [join [list $net_name $parent $level $gate $driver_name $cell_name {*}$place [llength $loads] \
      [dict get $counts buffer] [dict get $counts gate] [dict get $counts register] [dict get $counts macro] \
      [format %.2f $input_time] [format %.2f $output_time] [format %.2f [tcl::mathfunc::min {*}$times]] \
      [format %.2f [tcl::mathfunc::max {*}$times]] [format %.2f [tcl::mathfunc::max {*}$slews]] \
      [format %.2f [get_property $net capacitance]] [um $total] \
      [um $over] [join $layers ,]] "\t"]
  }
  close $handle

  set handle [open $out_dir/sinks_$tag.tsv w]
  puts $handle [join {pin kind unit x_um y_um level net gate leaf_driver leaf_input_ps arrival_ps early_ps \
    late_ps} "\t"]
  foreach entry $sinks {
    lassign $entry pin kind level net gate
    set pin_name [get_full_name $pin]
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_name [expr {[llength $driver] == 0 ? "port" : [get_full_name [get_cells -of_objects $driver]]}]
    set place [inst_center [[ord::get_db_block] findInst $cell_name]]
    puts $handle [join [list $pin_name $kind [unit_of $cell_name] {*}$place $level [get_full_name $net] $gate \
      $driver_name [format %.2f [dict get $leaf_input $pin_name]] [format %.2f [arrival $pin]] \
      [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]]] "\t"]
  }
  close $handle
  puts "clock tree $tag: [llength $tree_nets] nets, [llength $sinks] sinks"
}

walk_tree $clock_name
set flops [lmap entry $sinks {expr {[lindex $entry 1] in {flop spare} ? [lindex $entry 0] : [continue]}}]
if {[llength $flops] == 0} {
  error "$clock_name reaches no register"
}
write_tree built

# PATHS TO THE EXTREMES
# The earliest and latest register clock pins as timed, each through the clock path of a check at its data
# pin, with the clock network expanded.
set ordered [lsort -real -index 1 [lmap pin $flops {list $pin [arrival $pin]}]]
set report_file $out_dir/extreme_paths.rpt
set handle [open $report_file w]
puts $handle "$clock_name at SS, $::env(HXE_DATABASE) with $::env(HXE_SPEF)"
close $handle
foreach {label entry check} [list earliest [lindex $ordered 0] max latest [lindex $ordered end] min] {
  lassign $entry pin time
  set data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && !is_clock"]
  set data [lsearch -inline -all -glob [lmap item $data {get_full_name $item}] */D]
  set handle [open $report_file a]
  puts $handle [format "\n%s register clock pin: %s at %.2f ps; %s check at %s" $label [get_full_name $pin] $time \
    [expr {$check eq "max" ? "setup" : "hold"}] $data]
  close $handle
  report_checks -to [get_pins $data] -path_delay $check -format full_clock_expanded -fields {fanout capacitance} \
    -digits 2 >> $report_file
}

# TREE BEFORE SIZING
# The cells of the tree as the tree builder left them, before the sizing pass, come from a rerun of the
# clock tree stage up to that pass (scripts/clock_tree_rebuild.tcl), which must give the same cells in the
# same places. The stage legalizes the macros' clock buffers after that point, which moves them and a few
# cells beside them by up to about 3 um. Put back on the same wires, the cells give the tree before sizing
# as extracted. Nothing is written back to the database.
set legalize_um 5.0
set rebuilt [dict create]
set handle [open $::env(HXE_REBUILT_CELLS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] cell master x y
  dict set rebuilt $cell [list $master $x $y]
}
close $handle

set tree_cells {}
foreach entry $tree_nets {
  set driver [lindex $entry 3]
  if {$driver ne ""} {
    lappend tree_cells [get_cells -of_objects $driver]
  }
}
if {[llength $tree_cells] != [dict size $rebuilt]} {
  error "the tree has [llength $tree_cells] cells and the rebuilt one [dict size $rebuilt]"
}
set resized 0
set moved 0
set farthest 0.0
foreach cell $tree_cells {
  set name [get_full_name $cell]
  if {![dict exists $rebuilt $name]} {
    error "tree cell $name is not in the rebuilt tree"
  }
  lassign [dict get $rebuilt $name] master x y
  lassign [[$block findInst $name] getLocation] final_x final_y
  set distance [expr {abs($x - double($final_x) / $dbu) + abs($y - double($final_y) / $dbu)}]
  if {$distance > $legalize_um} {
    error "tree cell $name stands at ($x, $y) um in the rebuilt tree, [format %.2f $distance] um from its place"
  }
  if {$distance > 0.001} {
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$master ne [get_name [get_lib_cells -of_objects $cell]]} {
    replace_cell $cell $master
    incr resized
  }
}
puts [format "clock tree unsized: %d cells of the rebuilt tree stand elsewhere, at most %.2f um" $moved $farthest]
puts "clock tree unsized: $resized of [llength $tree_cells] cells back to their size before sizing"
write_tree unsized
