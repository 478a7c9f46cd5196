source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set corner $::env(HXE_CORNER)
set out_dir $::env(HXE_FIGURES)
file mkdir $out_dir
set corner_names {slow SS fast FF typical TT}
if {![dict exists $corner_names $corner]} {
  error "clock tree power: HXE_CORNER takes slow, fast or typical, not '$corner'"
}
set tag [dict get $corner_names $corner]

# LIBRARIES OF ONE CORNER
# The slow corner takes the flow's own copies; the fast and typical corners come from the kit.
foreach flavour $VT_FLAVOURS {
  foreach {group date} $CELL_LIBRARIES {
    set name asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_${date}.lib
    if {$corner eq "slow"} {
      read_liberty $LIB_DIR/$name
    } else {
      read_liberty [lindex [glob $platform/lib/NLDM/$name*] 0]
    }
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND WIRES
# Placement estimates as in the clock tree stage, with clock wires at M5's values, unless HXE_SPEF names
# extracted parasitics of the same layout.
read_db $::env(HXE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(HXE_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $M8_RESISTANCE -capacitance 1e-10
set_layer_rc -layer M9 -resistance $M9_RESISTANCE -capacitance 1e-10
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists ::env(HXE_SPEF)] && $::env(HXE_SPEF) ne ""} {
  read_spef $::env(HXE_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE WALK
# From each clock port through buffers, inverters and clock gates. A tree cell's level counts the tree cells
# from the port, itself included. Flops, spare flops, macro clock pins and the clock pins of gates are sinks.
proc tree_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_lib_cells -of_objects $cell]
  set db_inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {[[$db_inst getMaster] isBlock]} {
    return macro
  }
  if {[get_property $master is_buffer]} {
    return buffer
  }
  if {[get_property $master is_inverter]} {
    return inverter
  }
  if {[get_property $master is_clock_gate]} {
    return gate
  }
  if {[get_property $master is_sequential]} {
    return [expr {[string match spare_* [get_full_name $cell]] ? "spare" : "flop"}]
  }
  error "clock net [get_full_name [get_nets -of_objects $pin]] drives [get_full_name $pin] ([get_name $master]),\
    which is no buffer, gate or register"
}

set tree_cells {}
set sinks {}
foreach clock_port {core_clk apb_clk} {
  set front [list [list [get_nets -of_objects [get_ports $clock_port]] 0 - 0 $clock_port]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net level gate inverted source
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set counts [dict create buffer 0 inverter 0 gate 0 flop 0 spare 0 macro 0]
      foreach pin $loads {
        set kind [tree_kind $pin]
        dict incr counts $kind
        if {$kind in {buffer inverter gate}} {
          set cell [get_cells -of_objects $pin]
          set output [get_pins -of_objects $cell -filter "direction == output"]
          set name [get_full_name $cell]
          set onward_gate [expr {$kind eq "gate" ? $name : $gate}]
          set onward_inverted [expr {$kind eq "inverter" ? !$inverted : $inverted}]
          set onward_source [expr {$kind eq "gate" ? $name : $source}]
          lappend next [list [get_nets -of_objects $output] [expr {$level + 1}] $onward_gate $onward_inverted \
            $onward_source]
          lappend tree_cells [list $cell $kind $clock_port [expr {$level + 1}] $gate $source $pin $output]
        }
        if {$kind ne "buffer" && $kind ne "inverter"} {
          lappend sinks [list $pin $kind $clock_port $level $gate $net]
        }
      }
      dict set net_loads [get_full_name $net] $counts
    }
    set front $next
  }
}
puts "clock tree power: [llength $tree_cells] tree cells, [llength $sinks] sinks"

# PORT REGISTERS
# Registers whose data the ports of an edge reach, or that reach them, on core_clk.
set edges [dict create \
  west [list {sp_in_valid sp_in_data[*] sp_out_ready dem_valid dem_face[*] dem_site[*]} \
    {sp_in_ready sp_out_valid sp_out_data[*] dem_ready}] \
  east [list {tx_credit[*] rx_valid[*] rx_data[*]} {tx_valid[*] tx_data[*] rx_credit[*]}] \
  north [list {ld_valid ld_data[*]} {ld_ready}]]
set port_edge [dict create]
dict for {edge lists} $edges {
  lassign $lists inputs outputs
  set registers [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
  set count 0
  foreach cell $registers {
    set name [get_full_name $cell]
    if {$name eq "" || ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    if {[dict exists $port_edge $name] && [dict get $port_edge $name] ne $edge} {
      dict set port_edge $name "[dict get $port_edge $name]+$edge"
    } elseif {![dict exists $port_edge $name]} {
      dict set port_edge $name $edge
      incr count
    }
  }
  if {$count == 0} {
    error "no register on a port path of the $edge edge"
  }
  puts "clock tree power: $count registers on port paths of the $edge edge"
}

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

proc place_of {cell} {
  global dbu
  set box [[[ord::get_db_block] findInst [get_full_name $cell]] getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  return [list [format %.2f $x] [format %.2f $y]]
}

# ACTIVITY AT TT
# Sign-off's activity of release 1.4 goes onto every pin that exists under the same name. The pins of tree
# buffers take the activity of the port or clock gate above them instead, since a rebuilt tree reuses buffer
# names at other places; a gate keeps its own output's.
proc apply_activity {file} {
  set handle [open $file]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      set ::activity([string map {\\ {}} $name]) [list $density $duty]
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    error "no activity read from $file"
  }
  set applied 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::activity($name)]} {
      lassign $::activity($name) density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
      incr applied
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::activity($name)] && $name ni {core_clk apb_clk}} {
      lassign $::activity($name) density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
      incr applied
    }
  }
  puts "clock tree power: activity of $count pins read, $applied applied"
}

proc source_activity {source} {
  set key [expr {$source in {core_clk apb_clk} ? $source : "[string map {\\ {}} $source].GCLK"}]
  if {![info exists ::activity($key)]} {
    error "no activity for $key, the source of a tree cell"
  }
  return $::activity($key)
}

# TREE CELLS AND SINKS
set handle [open $out_dir/tree_$tag.tsv w]
puts $handle [join {cell master kind clock level gate x_um y_um fanout buffers gates registers macros load_ff
  input_ps output_ps slew_ps internal_uw switching_uw leakage_uw total_uw} "\t"]
if {$corner eq "typical"} {
  apply_activity $::env(HXE_ACTIVITY)
  foreach entry $tree_cells {
    lassign $entry cell kind clock level gate source input output
    lassign [source_activity $source] density duty
    set pins [expr {$kind eq "gate" ? [list $input] : [list $input $output]}]
    set_power_activity -pins $pins -density [expr {$density * 1e-12}] -duty $duty
  }
  # Activity as the timer holds it, for the pins that HXE_ACTIVITY_CHECK names
  if {[info exists ::env(HXE_ACTIVITY_CHECK)]} {
    foreach pin_name $::env(HXE_ACTIVITY_CHECK) {
      puts "clock tree power: activity of $pin_name: [get_property [get_pins $pin_name] activity]"
    }
  }
}
set scene [sta::cmd_scene]
foreach entry $tree_cells {
  lassign $entry cell kind clock level gate source input output
  set net [get_nets -of_objects $output]
  set counts [dict get $net_loads [get_full_name $net]]
  set slews {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend slews [get_property $pin slew_max]
  }
  set power [list - - - -]
  if {$corner eq "typical"} {
    set power [lmap value [sta::instance_power $cell $scene] {format %.5f [expr {$value * 1e6}]}]
  }
  set figures [list [format %.2f [arrival $input]] [format %.2f [arrival $output]] \
    [format %.2f [tcl::mathfunc::max 0 {*}$slews]] {*}$power]
  puts $handle [join [list [get_full_name $cell] [get_name [get_lib_cells -of_objects $cell]] $kind $clock $level \
    $gate {*}[place_of $cell] [llength $slews] [dict get $counts buffer] [dict get $counts gate] \
    [expr {[dict get $counts flop] + [dict get $counts spare]}] [dict get $counts macro] \
    [format %.2f [get_property $net capacitance]] {*}$figures] "\t"]
}
close $handle

set handle [open $out_dir/sinks_$tag.tsv w]
puts $handle [join {pin kind clock level gate net driver edge x_um y_um arrival_ps slew_ps} "\t"]
foreach entry $sinks {
  lassign $entry pin kind clock level gate net
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_name [expr {[llength $driver] == 0 ? "port" : [get_full_name [get_cells -of_objects $driver]]}]
  set edge [expr {[dict exists $port_edge $name] ? [dict get $port_edge $name] : "-"}]
  puts $handle [join [list [get_full_name $pin] $kind $clock $level $gate [get_full_name $net] $driver_name $edge \
    {*}[place_of $cell] [format %.2f [arrival $pin]] [format %.2f [get_property $pin slew_max]]] "\t"]
}
close $handle

# BLOCK FIGURES OF THE CORNER
# Power by group at TT over every cell but the macros, whose views here carry no power. Setup at the clock
# gates' enables at SS, and hold at FF against the margin that the stage repairs to.
set handle [open $out_dir/block_$tag.tsv w]
puts $handle "figure\tvalue"
if {$corner eq "typical"} {
  set groups [dict create tree 0.0 registers 0.0 logic 0.0]
  set tree_names [dict create]
  foreach entry $tree_cells {
    dict set tree_names [get_full_name [lindex $entry 0]] 1
  }
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_lib_cells -quiet -of_objects $cell]
    if {[llength $master] == 0} {
      continue
    }
    if {[[[$block findInst $name] getMaster] isBlock]} {
      continue
    }
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {[dict exists $tree_names $name]} {
      set group tree
    } elseif {[get_property $master is_sequential]} {
      set group registers
    } else {
      set group logic
    }
    dict set groups $group [expr {[dict get $groups $group] + $power}]
  }
  dict for {group power} $groups {
    puts $handle [format "power_%s_mw\t%.4f" $group [expr {$power * 1e3}]]
  }
}
if {$corner eq "slow"} {
  set worst {}
  foreach entry $tree_cells {
    lassign $entry cell kind
    if {$kind ne "gate"} {
      continue
    }
    set slack [get_property [get_pins -of_objects $cell -filter "name == ENA"] slack_max]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set worst_gate [get_full_name $cell]
    }
  }
  puts $handle [format "gate_enable_setup_ps\t%.2f" $worst]
  puts $handle "gate_enable_setup_at\t$worst_gate"
  puts $handle [format "setup_wns_ps\t%.2f" [worst_slack -max]]
}
if {$corner eq "fast"} {
  set margin $HOLD_MARGIN
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  set short 0.0
  foreach end $ends {
    set short [expr {$short + $margin - [get_property $end slack]}]
  }
  puts $handle [format "hold_wns_ps\t%.2f" [worst_slack -min]]
  puts $handle [format "hold_margin_ps\t%.1f" $margin]
  puts $handle "hold_ends_under_margin\t[llength $ends]"
  puts $handle [format "hold_short_of_margin_ps\t%.1f" $short]
  set delay_cells 0
  foreach inst [$block getInsts] {
    foreach pattern $HOLD_DELAY_CELLS {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        incr delay_cells
        break
      }
    }
  }
  puts $handle "hold_delay_cells\t$delay_cells"
}
close $handle
puts "clock tree power: figures at $tag in $out_dir"
