source flow/settings.tcl
source flow/scan.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)
set stage_start [clock seconds]

# DESIGN AND TIMING
read_db $out/2_place.odb
source flow/corners.tcl
read_sdc $::env(HXE_SDC)
set block [ord::get_db_block]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers, which
# costs hold buffers on every macro input. Their clock pins are taken off before the tree is built
# and joined to the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $MACRO_CLOCK_PINS {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# CLOCK GATES BESIDE THEIR REGISTERS
# The placer leaves a clock gate between its enable logic and its registers, a median 13 um from their centre
# and up to 95 um on release 1.4's placement. A gate moved to that centre drives a shorter branch, so the tree
# needs to clock it less early. The enable wire grows by the distance moved, which the setup repair below covers.
if {$CTS_GATES_AT_REGISTERS} {
  set moved 0
  set moved_um 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          set x_sum [expr {$x_sum + [$box xCenter]}]
          set y_sum [expr {$y_sum + [$box yCenter]}]
          incr count
        }
      }
    }
    if {$count == 0} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {round($x_sum / $count - [$box getDX] / 2.0)}]
    set y [expr {round($y_sum / $count - [$box getDY] / 2.0)}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    set moved_um [expr {$moved_um + double($distance) / [$block getDbUnitsPerMicron]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
  puts [format "cts: %d clock gates moved to the centre of their registers, %.1f um on average" $moved \
    [expr {$moved > 0 ? $moved_um / $moved : 0.0}]]
}

# CLOCK TREES
# A slew limit on the clock paths, where the level sets one, replaces the libraries' aim at the register pins.
# The builder aims at about 4/5 of it (42.3 ps for 55 ps), and the limit also split the leaves behind the
# gates in run tree-3.
if {$CTS_TREE_SLEW ne ""} {
  set_max_transition -clock_path $CTS_TREE_SLEW [all_clocks]
}
set cluster_options {}
if {$CTS_CLUSTER_SIZE ne ""} {
  lappend cluster_options -sink_clustering_size $CTS_CLUSTER_SIZE
}
if {$CTS_CLUSTER_DIAMETER ne ""} {
  lappend cluster_options -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
}
set start [clock seconds]
if {$CTS_BALANCE_LEVELS} {
  lappend cluster_options -balance_levels
}
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW \
  -sink_clustering_enable {*}$cluster_options {*}$CTS_TREE_OPTIONS
puts "cts: clock tree synthesis [expr {[clock seconds] - $start}] s"

# MACRO CLOCK PINS ON THE REGISTER TREE
# A macro clock pin loads as much as sixty flops, so each macro gets a buffer of its own beside its
# pins, driven from the net that feeds the register leaf buffer nearest to it. The macro is then
# clocked at the same level of the tree as the registers around it, about 25 ps after them. Each
# of MACRO_CLOCK_LEVELS_UP moves the feed one level towards the root, about 70 ps earlier, which
# would give a macro's read path time at the cost of its address and write paths.
# Leaf nets: nets reached from the root through buffers and an even number of inverters, with a
# register among their loads. Clock gates end the walk, so a macro stays on its ungated clock.
proc library_cell {inst} {
  return [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc register_leaf_nets {root} {
  set leaves {}
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      set has_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set cell [library_cell $inst]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set onward [output_net $inst]
          if {$onward ne "NULL"} {
            lappend next [list $onward [expr {$inverted ^ [get_property $cell is_inverter]}]]
          }
        } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
          set has_register 1
        }
      }
      if {$has_register && !$inverted && $net ne $root} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

set macro_buffer [[ord::get_db] findMaster $CTS_ROOT_BUFFER]
set dbu [$block getDbUnitsPerMicron]
set macro_pins_by_inst [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $entry
}
set index 0
dict for {name entries} $macro_pins_by_inst {
  lassign [lindex $entries 0] first_pin root_name
  set pin_box [$first_pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set leaves [register_leaf_nets [$block findNet $root_name]]
  if {[llength $leaves] == 0} {
    error "cts: no register leaf net under $root_name for $name"
  }
  set nearest {}
  foreach leaf $leaves {
    lassign [[driver_of $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [input_net [driver_of $nearest]]
  for {set level 0} {$level < $MACRO_CLOCK_LEVELS_UP} {incr level} {
    set parent [input_net [driver_of $feed]]
    if {$parent eq "NULL" || $parent eq [$block findNet $root_name]} {
      break
    }
    set feed $parent
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set clock_net [odb::dbNet_create $block clknet_macro_$index]
  $clock_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clock_net
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $clock_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on clkbuf_macro_%d, fed from %s beside the leaf buffer %.1f um away" $name $index \
    [$feed getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}

# CLOCK GATES ON THE REGISTER LEAVES
# The tree builder gives clock gates leaf buffers of their own, two or three gates each, at the level of the
# register leaves. Each such gate moves to the nearest register leaf net of its clock whose buffer lies within
# CTS_LEAF_GATE_REACH, so that its gated registers stay at the same depth, and the buffers left without a load
# go. At most CTS_LEAF_GATES gates join one leaf net.
if {$CTS_GATES_ON_LEAVES} {
  set leaf_nets {}
  foreach port {core_clk apb_clk} {
    foreach leaf [register_leaf_nets [[$block findBTerm $port] getNet]] {
      lassign [[driver_of $leaf] getLocation] x y
      lappend leaf_nets [list $leaf $x $y $port]
    }
  }
  set joined [dict create]
  set moved 0
  set reach [expr {round($CTS_LEAF_GATE_REACH * $dbu)}]
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![get_property [library_cell $driver] is_buffer]} {
      continue
    }
    set gates_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        set gates_only 0
      }
    }
    if {!$gates_only} {
      continue
    }
    set root $net
    while {[driver_of $root] ne "NULL" && [get_property [library_cell [driver_of $root]] is_buffer]} {
      set root [input_net [driver_of $root]]
    }
    if {[driver_of $root] ne "NULL" || [llength [$root getBTerms]] == 0} {
      continue
    }
    set port [[lindex [$root getBTerms] 0] getName]
    lassign [$inst getLocation] gate_x gate_y
    set nearest {}
    foreach entry $leaf_nets {
      lassign $entry leaf x y leaf_port
      if {$leaf_port ne $port || ([dict exists $joined [$leaf getName]] && \
        [dict get $joined [$leaf getName]] >= $CTS_LEAF_GATES)} {
        continue
      }
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance > $reach} {
        continue
      }
      if {$nearest eq {} || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest eq {}} {
      continue
    }
    $clock_pin connect $nearest
    dict incr joined [$nearest getName]
    incr moved
  }

  # buffers without a load, from the leaves up
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^clkbuf_} [$inst getName]]} {
        continue
      }
      set onward [output_net $inst]
      set loads 0
      if {$onward ne "NULL"} {
        foreach iterm [$onward getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$onward getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$onward ne "NULL"} {
          odb::dbNet_destroy $onward
        }
        incr removed
        set found 1
      }
    }
  }
  puts "cts: $moved clock gates moved onto [dict size $joined] register leaf nets, $removed buffers removed"
}

# SCAN CHAINS ALONG THE TREE
scan_restitch_by_tree $SCAN_CHAINS_CORE $SCAN_CHAINS_APB $SCAN_SYNC_FIRST_STAGE
global_connect
detailed_placement

# CLOCK BUFFER SIZES
# The tree builder takes one size of buffer, and a clock buffer's power lies mostly in its internal power and
# its input load. Each buffer, from the root down, takes the smallest size that keeps the slew at every pin
# that it drives within the aim at the slow corner; its input slew is then already known.
# A level whose tree builder takes several sizes lists none here, and its tree keeps the sizes it was
# balanced with.
if {[llength $CTS_BUFFER_SIZES] > 0} {
  estimate_parasitics -placement
  set resized [dict create]
  set front [list [[$block findBTerm core_clk] getNet] [[$block findBTerm apb_clk] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG)} $master_name]} {
          continue
        }
        set onward [output_net $inst]
        if {$onward eq "NULL"} {
          continue
        }
        lappend next $onward
        if {$master_name ni $CTS_BUFFERS} {
          continue
        }
        set loads {}
        foreach load [$onward getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [get_pins [$load getName]]
          }
        }
        foreach size $CTS_BUFFER_SIZES {
          replace_cell [get_cells [$inst getName]] $size
          set worst 0
          foreach pin $loads {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
          if {$worst <= $CTS_SIZE_SLEW} {
            break
          }
        }
        dict incr resized $size
      }
    }
    set front $next
  }
  puts "cts: clock buffers by size: $resized"
  detailed_placement
}

estimate_parasitics -placement
report_stage "cts before repair"

# PORT BUDGETS FROM THE TREE
# The constraints count port delays from the mean clock arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(HXE_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at both, with the margin
# derived in the settings.
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold $HOLD_MARGIN
puts "cts: timing repair [expr {[clock seconds] - $start}] s"

detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts
report_cts

write_db $out/3_cts.odb
write_def $out/3_cts.def
puts "cts: stage [expr {[clock seconds] - $stage_start}] s"
