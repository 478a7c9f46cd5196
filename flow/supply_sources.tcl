source flow/settings.tcl
set out $::env(HXE_OUT)
set stage [expr {[info exists ::env(HXE_STAGE)] ? $::env(HXE_STAGE) : "6_final"}]

# BUMPS OVER THE BLOCK
# The block is flip-chip mounted under an array of bumps at BUMP_PITCH, VDD and VSS alternating
# like a chessboard, so each rail has a bump every 2 x BUMP_PITCH along a row and its nearest
# bumps of the same rail lie on the diagonals. The array is centred on the die and then moved
# by BUMP_SHIFT_X and BUMP_SHIFT_Y, so that other alignments with the chip's bump array can be
# checked. A pad of BUMP_PAD lands on every M9 strap of its rail that lies wholly under it,
# through vias along the whole overlap, so the overlap is tiled with feed points one strap
# width apart; sign-off takes each point as a square of the strap's width. The lines printed
# are the [power] sources for sign-off, each bump with a comment that names its rail and place.
read_db $out/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Straps: M9 wires that run the height of the core, by net, as x centre, width and y span.
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set box_width [expr {[$box xMax] - [$box xMin]}]
      if {[$box yMax] - [$box yMin] < $box_width * 10} {
        continue
      }
      lappend straps($name) [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double($box_width) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

set columns [expr {int(($width - $BUMP_PAD) / $BUMP_PITCH) + 1}]
set rows [expr {int(($height - $BUMP_PAD) / $BUMP_PITCH) + 1}]
set x0 [expr {($width - ($columns - 1) * $BUMP_PITCH) / 2 + $BUMP_SHIFT_X}]
set y0 [expr {($height - ($rows - 1) * $BUMP_PITCH) / 2 + $BUMP_SHIFT_Y}]
foreach name {VDD VSS} {
  set points($name) {}
  set bumps($name) 0
}

# A shifted array can bring in a further row or column at the edges, so one more is tried on
# each side, and a bump counts if its pad lies over the die.
for {set row -1} {$row <= $rows} {incr row} {
  for {set column -1} {$column <= $columns} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$x0 + $column * $BUMP_PITCH}]
    set bump_y [expr {$y0 + $row * $BUMP_PITCH}]
    if {$bump_x - $BUMP_PAD / 2 < 0 || $bump_x + $BUMP_PAD / 2 > $width
        || $bump_y - $BUMP_PAD / 2 < 0 || $bump_y + $BUMP_PAD / 2 > $height} {
      continue
    }
    set found 0
    foreach strap $straps($name) {
      lassign $strap x strap_width y_low y_high
      if {abs($x - $bump_x) > ($BUMP_PAD - $strap_width) / 2} {
        continue
      }
      set count [expr {int($BUMP_PAD / $strap_width)}]
      set first [expr {$bump_y - ($count - 1) * $strap_width / 2}]
      for {set index 0} {$index < $count} {incr index} {
        set y [expr {$first + $index * $strap_width}]
        if {$y - $strap_width / 2 >= $y_low && $y + $strap_width / 2 <= $y_high} {
          lappend points($name) [format {["M9", %.3f, %.3f]} $x $y]
          incr found
        }
      }
    }
    if {$found > 0} {
      incr bumps($name)
    }
    puts [format "# %s bump at (%.1f, %.1f) um: %d feed points on its straps" $name $bump_x $bump_y $found]
  }
}
puts [format "# die %.3f x %.3f um, bumps at %.1f um shifted by (%.1f, %.1f) um, pads of %.1f um: %d VDD, %d VSS" \
  $width $height $BUMP_PITCH $BUMP_SHIFT_X $BUMP_SHIFT_Y $BUMP_PAD $bumps(VDD) $bumps(VSS)]
foreach name {VDD VSS} {
  puts "sources.$name = \[[join $points($name) {, }]\]"
}
