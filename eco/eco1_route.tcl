source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set start $::env(HXE_START)
set out $::env(HXE_OUT)
set stage_start [clock seconds]

# LAYOUT FROM DEF
proc read_layout {def_file} {
  global platform VT_FLAVOURS MACRO_CELLS
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $VT_FLAVOURS {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $MACRO_CELLS {
    read_lef $platform/lef/$macro.lef
  }
  read_def $def_file
}

proc router_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {bbox} [read $handle]]
  close $handle
  return $count
}

# CHANGED NETS
set handle [open $out/eco1_nets.txt]
set changed [lsort -unique [regexp -all -inline {\S+} [read $handle]]]
close $handle
if {[llength $changed] == 0} {
  error "route: $out/eco1_nets.txt lists no net"
}

# SCRATCH SESSION
# The router moves wires that are in the design to make way, but never those of special nets. Every net but
# the changed ones is therefore made special, with its shapes as special wires. The conversion cannot be
# undone, so it runs in a second session of the router on the edited DEF, which writes only a scratch DEF.
if {[info exists ::env(HXE_ROUTE_SCRATCH)]} {
  read_layout $out/eco1_edit.def
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]

  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route: changed net $name is not in eco1_edit.def"
    }
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
      error "route: changed net $name is special or still has wires in eco1_edit.def"
    }
  }

  # HELD NETS AS SPECIAL WIRES
  # A via's place is its shape's corner less the corner of the via's own box.
  set start_time [clock seconds]
  set held 0
  set shapes 0
  set unrouted {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
      $net setSpecial
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "route: $held nets held as $shapes special shapes in [expr {[clock seconds] - $start_time}] s"
  if {[llength $unrouted] > 0} {
    error "route: [llength $unrouted] nets with two or more pins have no wires and are not listed as changed:\
      [lrange $unrouted 0 9]"
  }

  # GLOBAL ROUTING
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
  set_global_routing_layer_adjustment M2 $ROUTING_ADJUSTMENT_M2
  set_global_routing_layer_adjustment M3 $ROUTING_ADJUSTMENT_M3
  set start_time [clock seconds]
  global_route -verbose
  puts "route: global routing [expr {[clock seconds] - $start_time}] s"

  # ANTENNAS ON GLOBAL ROUTES
  set antenna_violations [check_antennas]
  if {$antenna_violations > 0} {
    repair_antennas -jumper_only
  }
  puts "route: $antenna_violations antenna violations on global routes"

  # DETAILED ROUTING
  # Antennas are cured with metal bridges alone, since a cell added by the router would break the ECO's
  # rule of no new cells.
  set start_time [clock seconds]
  detailed_route -output_drc $out/eco1_route_scratch_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -bridge_antennas -no_timing -verbose 1
  puts "route: detailed routing [expr {[clock seconds] - $start_time}] s"
  set antenna_violations [check_antennas]
  puts "route: scratch session, [router_violations $out/eco1_route_scratch_drc.rpt] router violations,\
    $antenna_violations antenna violations"
  if {[llength [$block getInsts]] != $cells} {
    error "route: the router changed the cell count from $cells to [llength [$block getInsts]]"
  }
  write_def $out/eco1_route_scratch.def
  exit
}

# ROUTING WITH EVERY OTHER NET HELD
set ::env(HXE_ROUTE_SCRATCH) 1
set start_time [clock seconds]
if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(HXE_THREADS) [info script] \
    >& $out/eco1_route_scratch.log}]} {
  puts [exec tail -20 $out/eco1_route_scratch.log]
  error "route: the scratch session failed, log in $out/eco1_route_scratch.log"
}
unset ::env(HXE_ROUTE_SCRATCH)
puts [exec grep {^route: } $out/eco1_route_scratch.log]
puts "route: scratch session [expr {[clock seconds] - $start_time}] s"

# SPLICE AND COMPARISON
puts [exec python3 eco/splice_routes.py --edit $out/eco1_edit.def --routed $out/eco1_route_scratch.def \
  --nets $out/eco1_nets.txt --top-layer [string range $MAX_ROUTING_LAYER 1 end] --out $out/eco1_route.def]
puts [exec python3 eco/compare_nets.py --reference $start/6_final.def --layout $out/eco1_route.def \
  --nets $out/eco1_nets.txt]

# CHECKS ON THE SPLICED LAYOUT
read_layout $out/eco1_route.def
set antenna_violations [check_antennas]
detailed_route -check_only -output_drc $out/eco1_route_drc.rpt
set violations [router_violations $out/eco1_route_drc.rpt]
puts "route: $violations router violations, $antenna_violations antenna violations"
write_db $out/eco1_route.odb
puts "route: stage [expr {[clock seconds] - $stage_start}] s"
if {$violations > 0 || $antenna_violations > 0} {
  error "route: $violations router violations and $antenna_violations antenna violations are left"
}
