source flow/settings.tcl
set out $::env(HXE_OUT)
set stage [expr {[info exists ::env(HXE_STAGE)] ? $::env(HXE_STAGE) : "2_place"}]

# BUMPS OVER THE BLOCK
# The block is flip-chip mounted under an array of bumps at BUMP_PITCH, centred on the die, with
# VDD and VSS alternating like a chessboard, so each rail has a bump every 2 x BUMP_PITCH along a
# row and its nearest bumps of the same rail lie on the diagonals. A bump of BUMP_PAD lands on the
# M9 straps below it, and each strap of its rail under the pad is a feed point at BUMP_POINTS_ALONG
# places spread over the pad. The lines printed are the [power] sources for sign-off, each bump
# with a comment that names its rail and place.
read_db $out/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Straps: M9 wires that run the height of the core, by net, as x centre and width.
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box dy] < [$box dx] * 10} {
        continue
      }
      lappend straps($name) [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box dx]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

set columns [expr {int(($width - $BUMP_PAD) / $BUMP_PITCH) + 1}]
set rows [expr {int(($height - $BUMP_PAD) / $BUMP_PITCH) + 1}]
set x0 [expr {($width - ($columns - 1) * $BUMP_PITCH) / 2}]
set y0 [expr {($height - ($rows - 1) * $BUMP_PITCH) / 2}]
set step [expr {($BUMP_PAD - 2.0) / ($BUMP_POINTS_ALONG - 1)}]
foreach name {VDD VSS} {
  set points($name) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$x0 + $column * $BUMP_PITCH}]
    set bump_y [expr {$y0 + $row * $BUMP_PITCH}]
    set found 0
    foreach strap $straps($name) {
      lassign $strap x strap_width y_low y_high
      if {abs($x - $bump_x) > ($BUMP_PAD - $strap_width) / 2} {
        continue
      }
      for {set index 0} {$index < $BUMP_POINTS_ALONG} {incr index} {
        set y [expr {$bump_y - $BUMP_PAD / 2 + 1.0 + $index * $step}]
        if {$y > $y_low && $y < $y_high} {
          lappend points($name) [format {["M9", %.3f, %.3f]} $x $y]
          incr found
        }
      }
    }
    puts [format "# %s bump at (%.1f, %.1f) um: %d feed points on its straps" $name $bump_x $bump_y $found]
  }
}
puts [format "# die %.3f x %.3f um, %d x %d bumps at %.1f um, pads of %.1f um" $width $height $columns $rows \
  $BUMP_PITCH $BUMP_PAD]
foreach name {VDD VSS} {
  puts "sources.$name = \[[join $points($name) {, }]\]"
}
