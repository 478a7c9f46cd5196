# A register's bank, its name without the bit indices, and the indices; empty unless the
# bank, with the escapes of its name taken out, matches one of the patterns. A register
# without indices is bit 0 of a bank of its own.
proc slice_name_parts {name patterns} {
  if {![regexp {^(.*?)((?:\\?\[[0-9]+\\?\])+)[^\[\]]*$} $name -> bank indices]} {
    if {![regexp {^([^$\[\]]+)(?:\$[^\[\]]*)?$} $name -> bank]} {
      return {}
    }
    set indices {[0]}
  }
  set plain [string map {\\ {}} $bank]
  set selected 0
  foreach pattern $patterns {
    if {[regexp -- $pattern $plain]} {
      set selected 1
      break
    }
  }
  if {!$selected} {
    return {}
  }
  return [list $bank [regexp -all -inline {[0-9]+} $indices]]
}

# Free stretches of each row, as {x_start x_end} lists, outside fixed cells and blockages.
proc slice_free_rows {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach item $taken {
      lassign $item tx0 ty0 tx1 ty1
      if {$ty1 <= [$box yMin] || $ty0 >= [$box yMax]} {
        continue
      }
      set cut {}
      foreach stretch $free {
        lassign $stretch fx0 fx1
        if {$tx1 <= $fx0 || $tx0 >= $fx1} {
          lappend cut $stretch
          continue
        }
        if {$tx0 > $fx0} {
          lappend cut [list $fx0 $tx0]
        }
        if {$tx1 < $fx1} {
          lappend cut [list $tx1 $fx1]
        }
      }
      set free $cut
    }
    lappend rows [list [$box yMin] [$row getOrient] [$row getOrigin] [[$row getSite] getWidth] $free]
  }
  return [lsort -integer -index 0 $rows]
}

# Ports and macro pins that a net reaches through buffers and inverters, as
# {height bus} pairs, the bus named by the port or by the macro and pin.
proc slice_pins {net depth {from ""}} {
  set found {}
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    regsub {\[[0-9]+\]$} [$bterm getName] {} bus
    lappend found [list [expr {([$box yMin] + [$box yMax]) / 2}] "port $bus"]
  }
  if {[llength [$net getITerms]] > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$inst eq $from} {
      continue
    }
    if {[$master isBlock]} {
      lassign [$iterm getAvgXY] placed x y
      regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} bus
      if {$placed} {
        lappend found [list $y "[$master getName] $bus"]
      }
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          lappend found {*}[slice_pins [$other getNet] [expr {$depth - 1}] $inst]
        }
      }
    }
  }
  return $found
}

# Mean height of the pins of the most frequent bus, as {height bus}, or "".
proc slice_mean_key {pairs} {
  if {[llength $pairs] == 0} {
    return ""
  }
  set counts {}
  foreach pair $pairs {
    dict incr counts [lindex $pair 1]
  }
  set bus [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set heights [lmap pair $pairs {expr {[lindex $pair 1] eq $bus ? [lindex $pair 0] : [continue]}}]
  return [list [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}] $bus]
}

# Registers that a flop feeds, or is fed by, through a few levels of logic. Only nets
# of one or two loads are followed, so the path runs bit by bit and leaves out enables,
# selects and fanout trees; the scan path is no data path.
proc slice_neighbours {inst depth} {
  set found {}
  set nets {}
  foreach {pin forward} {QN 1 D 0} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend nets [list [$iterm getNet] $depth $forward]
    }
  }
  set visited 0
  while {[llength $nets] > 0 && $visited < 256} {
    lassign [lindex $nets 0] net left forward
    set nets [lrange $nets 1 end]
    incr visited
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set data [lmap other [$net getITerms] {
      expr {[[$other getMTerm] getName] in {SI SE} ? [continue] : $other}
    }]
    if {[llength $data] > 3} {
      continue
    }
    foreach other $data {
      set cell [$other getInst]
      set master [$cell getMaster]
      if {$cell eq $inst || [$master isBlock]} {
        continue
      }
      set toward [expr {$forward ? [$other isInputSignal] : [$other isOutputSignal]}]
      if {!$toward} {
        continue
      }
      if {[$master isSequential]} {
        lappend found $cell
      } elseif {$left > 0} {
        foreach next [$cell getITerms] {
          if {$next eq $other || [$next getNet] == "NULL"} {
            continue
          }
          if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend nets [list [$next getNet] [expr {$left - 1}] $forward]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Keys of the bank registers: from pins where they reach some, else from the registers
# next to them along the data path, over a few rounds. Each key is {height bus source}.
proc slice_keys {flops pin_depth path_depth rounds} {
  set keys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set pairs {}
    foreach pin {D QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm != "NULL"} {
        lappend pairs {*}[slice_pins [$iterm getNet] $pin_depth]
      }
    }
    set key [slice_mean_key $pairs]
    if {$key ne ""} {
      dict set keys $inst [concat $key pins]
    }
  }
  set neighbours {}
  foreach inst $flops {
    if {![dict exists $keys $inst]} {
      dict set neighbours $inst [slice_neighbours $inst $path_depth]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set added {}
    dict for {inst others} $neighbours {
      if {[dict exists $keys $inst]} {
        continue
      }
      set pairs {}
      foreach other $others {
        if {[dict exists $keys $other]} {
          lappend pairs [lrange [dict get $keys $other] 0 1]
        }
      }
      set key [slice_mean_key $pairs]
      if {$key ne ""} {
        dict set added $inst [concat $key path]
      }
    }
    if {[dict size $added] == 0} {
      break
    }
    set keys [dict merge $keys $added]
  }
  return $keys
}

# Bits of a bank as {inst flat}, flattened over its indices in declaration order.
proc slice_flatten {members} {
  set dimensions {}
  foreach member $members {
    set index 0
    foreach number [lindex $member 1] {
      if {[llength $dimensions] <= $index} {
        lappend dimensions 0
      }
      lset dimensions $index [expr {max([lindex $dimensions $index], $number + 1)}]
      incr index
    }
  }
  set bits {}
  foreach member $members {
    set flat 0
    foreach number [lindex $member 1] size $dimensions {
      set flat [expr {$flat * $size + $number}]
    }
    lappend bits [list [lindex $member 0] $flat]
  }
  return [lsort -integer -index 1 $bits]
}

# Covariance of bit index and placed height, for the direction of a bank without keys.
proc slice_lean {bits} {
  set count [llength $bits]
  set mean_flat [expr {[tcl::mathop::+ {*}[lmap bit $bits {lindex $bit 1}]] / double($count)}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap bit $bits {lindex [[lindex $bit 0] getLocation] 1}]] / double($count)}]
  set covariance 0.0
  foreach bit $bits {
    set covariance [expr {$covariance + ([lindex $bit 1] - $mean_flat) * ([lindex [[lindex $bit 0] getLocation] 1] - $mean_y)}]
  }
  return $covariance
}

# SLICE PLACEMENT
# Datapath registers (operand, product, sum and packet) are placed in bit slices, each
# bank in the order of the pins it is wired to. A bit that reaches a port or a macro pin
# through buffers takes that pin's height as its key, and a bit a few gates further
# along the data path takes the keys of the registers there, so the deframer follows the
# reorder data macros' write pins (bit 0 south, both macros interleaved) as the arrival
# register does, and a transmit word follows its port pins (bit 0 north). The heights
# that the first global placement gave the bits of one pin bus are dealt out in key
# order, so equal bits of connected banks share a band, and each bit keeps its column.
# A bank with no keys keeps its bit order in the direction that placement leaned to.
# Each flop then stays FIRM at the nearest free site of its band, with free room beside
# it for the logic; the bands are written to the record for the floorplan check.
proc place_slices {patterns density band_rows pin_depth path_depth record {south_rows 0} {north_rows 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # BANKS
  set banks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set parts [slice_name_parts [$inst getName] $patterns]
    if {$parts eq {}} {
      continue
    }
    lassign $parts bank numbers
    dict lappend banks $bank [list $inst $numbers]
  }
  set flops {}
  dict for {bank members} $banks {
    lappend flops {*}[lmap member $members {lindex $member 0}]
  }
  set keys [slice_keys $flops $pin_depth $path_depth 6]

  # ORDER AND TARGET HEIGHTS
  # Pools of bits that share one map from order to height: one for each pin bus, and
  # one for each bank without keys. A bank follows the bus that most of its bits reach,
  # when most of them reach one, and its other bits take the key of the nearest bit on
  # that bus, so that every bank lies in one pool.
  set pools {}
  set kinds {}
  set bank_of {}
  foreach bank [lsort [dict keys $banks]] {
    set bits [slice_flatten [dict get $banks $bank]]
    set buses {}
    foreach bit $bits {
      if {[dict exists $keys [lindex $bit 0]]} {
        dict incr buses [lindex [dict get $keys [lindex $bit 0]] 1]
      }
    }
    set bus ""
    if {[dict size $buses] > 0} {
      lassign [lsort -stride 2 -index 1 -integer -decreasing $buses] bus count
    }
    if {$bus ne "" && 2 * $count >= [llength $bits]} {
      set keyed {}
      set kind pins
      foreach bit $bits {
        if {[dict exists $keys [lindex $bit 0]]} {
          lassign [dict get $keys [lindex $bit 0]] height bit_bus source
          if {$bit_bus eq $bus} {
            lappend keyed [list {*}$bit $height]
            if {$source eq "path"} {
              set kind path
            }
          }
        }
      }
      foreach bit $bits {
        lassign $bit inst flat
        set nearest [lindex $keyed 0]
        foreach other $keyed {
          if {abs([lindex $other 1] - $flat) < abs([lindex $nearest 1] - $flat)} {
            set nearest $other
          }
        }
        dict lappend pools "bus $bus" [list $inst [lindex $nearest 2] $flat]
      }
    } else {
      set kind index
      set sign [expr {[slice_lean $bits] < 0 ? -1 : 1}]
      foreach bit $bits {
        lassign $bit inst flat
        dict lappend pools "bank $bank" [list $inst [expr {$sign * $flat}] $flat]
      }
    }
    dict incr kinds $kind
    foreach bit $bits {
      dict set bank_of [lindex $bit 0] [list $bank $kind]
    }
  }

  # Within a pool the placed heights are dealt out in key order, so that equal keys get
  # equal heights; each band holds a bit's share of the pool's span, at least band_rows
  # rows either side. No band reaches into the south_rows rows at the core's south edge, nor into the
  # north_rows rows at its north edge: there a pool's heights are pressed below that edge in proportion, so
  # that its bands keep their spacing and do not pile up on one row.
  set targets {}
  set core_bottom [[$block getCoreArea] yMin]
  set core_top [[$block getCoreArea] yMax]
  dict for {pool members} $pools {
    set ordered [lsort -real -index 1 [lsort -integer -index 2 $members]]
    set heights [lsort -integer [lmap member $members {lindex [[lindex $member 0] getLocation] 1}]]
    set distinct [llength [lsort -unique -real [lmap member $members {lindex $member 1}]]]
    set half [expr {max($band_rows * $row_height, ([lindex $heights end] - [lindex $heights 0]) / (2 * $distinct))}]
    if {$south_rows > 0} {
      set lowest [expr {$core_bottom + $south_rows * $row_height + $half}]
      set heights [lmap height $heights {expr {max($height, $lowest)}}]
    }
    if {$north_rows > 0} {
      set highest [expr {$core_top - $north_rows * $row_height - $half}]
      set low [lindex $heights 0]
      set high [lindex $heights end]
      if {$high > $highest} {
        if {$low < $highest} {
          set heights [lmap height $heights {expr {round($low + ($height - $low) * ($highest - $low) / double($high - $low))}}]
        } else {
          set heights [lmap height $heights {expr {round($height - ($high - $highest))}}]
        }
      }
    }
    set xs [lsort -integer [lmap member $members {lindex [[lindex $member 0] getLocation] 0}]]
    set slice 0
    set previous ""
    foreach member $ordered height $heights {
      if {$previous ne "" && [lindex $member 1] != $previous} {
        incr slice
      }
      set previous [lindex $member 1]
      set inst [lindex $member 0]
      lappend targets [list $inst [lindex [$inst getLocation] 0] $height $half [lindex $xs 0] [lindex $xs end] $slice]
    }
  }

  set bands [slice_legalize $targets $density]
  slice_write_record $record $bands $bank_of
  puts "slices: [llength $bands] registers of [dict size $banks] banks placed in bit slices, banks by order: $kinds"
}

# One line a register: its bank, the kind of order, its slice and its band. The search for a free site
# widens a band by doubling margins, so a band can reach past the core, where there are no rows. The record
# keeps the part inside the core.
proc slice_write_record {record bands bank_of} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set handle [open $record w]
  puts $handle "register\tbank\torder\tslice\tband_x0\tband_y0\tband_x1\tband_y1"
  foreach band $bands {
    lassign $band inst low_x bottom high_x top slice
    lassign [dict get $bank_of $inst] bank kind
    set low_x [expr {max($low_x, [$core xMin])}]
    set bottom [expr {max($bottom, [$core yMin])}]
    set high_x [expr {min($high_x, [$core xMax])}]
    set top [expr {min($top, [$core yMax])}]
    puts $handle [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] $bank $kind $slice \
      [expr {double($low_x) / $dbu}] [expr {double($bottom) / $dbu}] \
      [expr {double($high_x) / $dbu}] [expr {double($top) / $dbu}]]
  }
  close $handle
}

# Puts each flop at the nearest free site of its band to its wanted column, searching
# from its pool's own columns outwards. Targets are {inst column height half pool_x0
# pool_x1 slice}; returns {inst band_x0 band_y0 band_x1 band_y1 slice} for the record.
proc slice_legalize {targets density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Row pieces by row number, since macros split a row into several
  set rows [slice_free_rows $block]
  set core_width [[$block getCoreArea] dx]
  set margin_step [expr {2 * $dbu}]
  set row_base [lindex $rows 0 0]
  set row_count [expr {([lindex $rows end 0] - $row_base) / $row_height + 1}]
  set pieces [lrepeat $row_count {}]
  set row_index 0
  foreach row $rows {
    set number [expr {([lindex $row 0] - $row_base) / $row_height}]
    lset pieces $number [concat [lindex $pieces $number] $row_index]
    incr row_index
  }

  set bands {}
  foreach target $targets {
    lassign $target inst column height half pool_x0 pool_x1 slice
    set cell_width [[$inst getMaster] getWidth]
    set cell_height [[$inst getMaster] getHeight]
    set room [expr {round($cell_width / $density)}]
    set bottom [expr {$height - $half}]
    set top [expr {$height + $half + $cell_height}]
    set first [expr {max(0, int(floor(($bottom - $row_base) / double($row_height))))}]
    set last [expr {min($row_count - 1, int(ceil(($top - $row_base) / double($row_height))))}]
    set best {}
    set margin $margin_step
    while {$best eq {} && $margin <= $core_width} {
      set low_x [expr {min($pool_x0, $column) - $margin}]
      set high_x [expr {max($pool_x1, $column) + $margin}]
      foreach row_index [concat {*}[lrange $pieces $first $last]] {
        lassign [lindex $rows $row_index] y orient origin site_width free
        if {$y < $bottom || $y + $cell_height > $top} {
          continue
        }
        set stretch_index 0
        foreach stretch $free {
          lassign $stretch fx0 fx1
          set low [expr {max($fx0, $low_x)}]
          set high [expr {min($fx1, $high_x) - $room}]
          if {$high >= $low} {
            set x [expr {min(max($column, $low), $high)}]
            set x [expr {[lindex $origin 0] + (($x - [lindex $origin 0]) / $site_width) * $site_width}]
            if {$x < $low} {
              incr x $site_width
            }
            if {$x >= $low && $x <= $high} {
              set cost [expr {abs($x - $column) + abs($y - $height)}]
              if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $row_index $stretch_index $x]
              }
            }
          }
          incr stretch_index
        }
      }
      set margin [expr {2 * $margin}]
    }
    if {$best eq {}} {
      error "no free site for [$inst getName] in its slice band"
    }
    lassign $best cost row_index stretch_index x
    lassign [lindex $rows $row_index] y orient origin site_width free
    lassign [lindex $free $stretch_index] fx0 fx1
    set free [lreplace $free $stretch_index $stretch_index]
    if {$x + $room < $fx1} {
      set free [linsert $free $stretch_index [list [expr {$x + $room}] $fx1]]
    }
    if {$x > $fx0} {
      set free [linsert $free $stretch_index [list $fx0 $x]]
    }
    lset rows $row_index 4 $free
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend bands [list $inst $low_x $bottom $high_x $top $slice]
  }
  return $bands
}

# Column that gives a flop the shortest wires: the median of the ends of its data nets,
# leaving out its scan path and nets of many loads.
proc slice_best_column {inst} {
  set ends {}
  foreach pin {D QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 32} {
      continue
    }
    set xs {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SI SE}} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] > 0} {
      set xs [lsort -integer $xs]
      lappend ends [lindex $xs 0] [lindex $xs end]
    }
  }
  if {[llength $ends] == 0} {
    return [lindex [$inst getLocation] 0]
  }
  set ends [lsort -integer $ends]
  set middle [expr {[llength $ends] / 2}]
  set column [expr {([lindex $ends [expr {$middle - 1}]] + [lindex $ends $middle]) / 2}]
  return [expr {$column - [[$inst getMaster] getWidth] / 2}]
}

# Once the logic is placed around the slices, each flop moves along its own band to the
# column of its shortest wires.
proc refine_slices {density record} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $record]
  gets $handle
  set targets {}
  set bank_of {}
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name bank kind slice x0 y0 x1 y1
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "slice register $name is gone"
    }
    set bottom [expr {round($y0 * $dbu)}]
    set top [expr {round($y1 * $dbu)}]
    set cell_height [[$inst getMaster] getHeight]
    set half [expr {($top - $bottom - $cell_height) / 2}]
    lappend targets [list $inst [slice_best_column $inst] [expr {$bottom + $half}] $half \
      [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}] $slice]
    dict set bank_of $inst [list $bank $kind]
  }
  close $handle
  set moved 0
  foreach target $targets {
    [lindex $target 0] setPlacementStatus PLACED
  }
  set before {}
  foreach target $targets {
    lappend before [[lindex $target 0] getLocation]
  }
  slice_write_record $record [slice_legalize $targets $density] $bank_of
  foreach target $targets location $before {
    if {[[lindex $target 0] getLocation] ne $location} {
      incr moved
    }
  }
  puts "slices: $moved of [llength $targets] registers moved along their bands"
}
