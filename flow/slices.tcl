# Datapath registers (operand, product, sum and packet) are placed here in bit slices.
# A register bank's bits, flattened over its indices in declaration order, are spread in
# order over SLICE_COUNT horizontal bands of its unit's region, bit 0 in the northern band
# as the pin orders run north to south. Each flop goes to the free site of its band that
# lies nearest to where global placement put the bank, and stays there as FIRM. Each flop
# keeps free room beside it (SLICE_DENSITY), so the logic between them still fits.

proc slice_name_parts {name prefixes} {
  set alternatives [join [lmap prefix $prefixes {string map {_ {}} $prefix}] |]
  if {![regexp "^(.*?)((?:$alternatives)_\[A-Za-z0-9_\]*?)((?:\\\\?\\\[\[0-9\]+\\\\?\\\])+)\[^\\\[\]*\$" $name -> path base indices]} {
    return {}
  }
  if {$path ne "" && ![regexp {[./]$} $path]} {
    return {}
  }
  set numbers [regexp -all -inline {[0-9]+} $indices]
  return [list "$path$base" $numbers]
}

proc slice_region {path regions core} {
  lassign $core x0 y0 x1 y1
  foreach {pattern box} $regions {
    if {$pattern eq "*" || [string match "${pattern}\[./\]*" $path]} {
      lassign $box fx0 fy0 fx1 fy1
      return [list [expr {round($x0 + $fx0 * ($x1 - $x0))}] [expr {round($y0 + $fy0 * ($y1 - $y0))}] \
                   [expr {round($x0 + $fx1 * ($x1 - $x0))}] [expr {round($y0 + $fy1 * ($y1 - $y0))}]]
    }
  }
  error "no slice region for $path"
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
  return $rows
}

proc place_slices {prefixes slice_count regions density} {
  set block [ord::get_db_block]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

  # Banks and their bits
  set banks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set parts [slice_name_parts [$inst getName] $prefixes]
    if {$parts eq {}} {
      continue
    }
    lassign $parts bank numbers
    dict lappend banks $bank [list $inst $numbers]
  }

  set rows [slice_free_rows $block]
  set placed 0
  foreach bank [lsort [dict keys $banks]] {
    set members [dict get $banks $bank]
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
    set width 1
    foreach size $dimensions {
      set width [expr {$width * $size}]
    }
    lassign [slice_region $bank $regions $core] rx0 ry0 rx1 ry1

    # Column where global placement wanted the bank
    set sum 0
    foreach member $members {
      set sum [expr {$sum + [lindex [[lindex $member 0] getLocation] 0]}]
    }
    set column [expr {min(max($sum / [llength $members], $rx0), $rx1)}]

    foreach member [lsort -integer -index 2 [lmap member $members {
      set flat 0
      foreach number [lindex $member 1] size $dimensions {
        set flat [expr {$flat * $size + $number}]
      }
      list [lindex $member 0] [lindex $member 1] $flat
    }]] {
      lassign $member inst numbers flat
      set band [expr {$flat * $slice_count / $width}]
      set top [expr {$ry1 - $band * ($ry1 - $ry0) / $slice_count}]
      set bottom [expr {$ry1 - ($band + 1) * ($ry1 - $ry0) / $slice_count}]
      set cell_width [[$inst getMaster] getWidth]
      set room [expr {round($cell_width / $density)}]
      set cell_height [[$inst getMaster] getHeight]
      set best {}
      set row_index 0
      foreach row $rows {
        lassign $row y orient origin site_width free
        if {$y >= $bottom && $y + $cell_height <= $top} {
          set stretch_index 0
          foreach stretch $free {
            lassign $stretch fx0 fx1
            set low [expr {max($fx0, $rx0)}]
            set high [expr {min($fx1, $rx1) - $room}]
            if {$high >= $low} {
              set x [expr {min(max($column, $low), $high)}]
              set x [expr {[lindex $origin 0] + (($x - [lindex $origin 0]) / $site_width) * $site_width}]
              if {$x < $low} {
                incr x $site_width
              }
              if {$x >= $low && $x <= $high} {
                set cost [expr {abs($x - $column) + abs($y - ($top + $bottom) / 2)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                  set best [list $cost $row_index $stretch_index $x]
                }
              }
            }
            incr stretch_index
          }
        }
        incr row_index
      }
      if {$best eq {}} {
        error "no free site for [$inst getName] in band $band of $bank"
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
      incr placed
    }
  }
  puts "slices: $placed registers of [dict size $banks] banks placed in $slice_count bands"
}
