# SPARE CELL CLUSTERS
# Clusters of spare cells for later metal-only fixes: one on each point of a coarse grid, and one more at
# each control tile that has no spare flop near enough. A cluster sits on two rows, outside the slice bands,
# the macros and their pin keep-outs. Logic inputs are tied low through the cluster's own tie cell, and
# logic outputs are open. Its flops are ordinary scan flops of the clock that the flops around them use, with
# data tied, so that the tree builder gives them a leaf and the scan stitching a place on a chain.

# Free stretches of each row, its pieces between macros joined, as in slice_free_rows, less the slice bands
# of the record: a list of {y orient free} by height.
proc spare_free_rows {block slice_record} {
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bands [dict create]
  set handle [open $slice_record]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] - - - - x0 y0 x1 y1
    dict set bands [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}]] 1
  }
  close $handle
  set joined [dict create]
  foreach row [slice_free_rows $block] {
    lassign $row y orient - - free
    if {![dict exists $joined $y]} {
      dict set joined $y [list $orient {}]
    }
    dict set joined $y [list $orient [concat [lindex [dict get $joined $y] 1] $free]]
  }
  set rows {}
  foreach y [lsort -integer [dict keys $joined]] {
    lassign [dict get $joined $y] orient free
    set top [expr {$y + $row_height}]
    foreach band [dict keys $bands] {
      lassign $band bx0 by0 bx1 by1
      if {$by1 > $y && $by0 < $top} {
        set free [spare_take $free $bx0 $bx1]
      }
    }
    lappend rows [list $y $orient [lsort -integer -index 0 $free]]
  }
  puts "spares: [dict size $bands] slice bands kept free"
  return $rows
}

# Common stretches of two lists of stretches.
proc spare_overlap {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

proc spare_take {stretches x0 x1} {
  set cut {}
  foreach stretch $stretches {
    lassign $stretch fx0 fx1
    if {$x1 <= $fx0 || $x0 >= $fx1} {
      lappend cut $stretch
      continue
    }
    if {$x0 > $fx0} {
      lappend cut [list $fx0 $x0]
    }
    if {$x1 < $fx1} {
      lappend cut [list $x1 $fx1]
    }
  }
  return $cut
}

# The two adjacent rows and the site nearest to a target where a cluster of the given width fits, as
# {row_index x cost}, or {} if none lies within the search height.
proc spare_find_site {rows row_height origin site_width x y width search} {
  set best {}
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [lindex $rows $index] low_y - low_free
    lassign [lindex $rows [expr {$index + 1}]] high_y - high_free
    if {$high_y - $low_y != $row_height || abs($low_y + $row_height - $y) > $search} {
      continue
    }
    foreach stretch [spare_overlap $low_free $high_free] {
      lassign $stretch x0 x1
      set first [expr {int(ceil(double($x0 - $origin) / $site_width))}]
      set last [expr {int(floor(double($x1 - $width - $origin) / $site_width))}]
      if {$last < $first} {
        continue
      }
      set wanted [expr {int(round(double($x - $width / 2 - $origin) / $site_width))}]
      set site [expr {min(max($wanted, $first), $last)}]
      set left [expr {$origin + $site * $site_width}]
      set cost [expr {abs($left + $width / 2 - $x) + abs($low_y + $row_height - $y)}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $index $left $cost]
      }
    }
  }
  return $best
}

# The clock port that most scan flops within the radius use, core_clk where there are none.
proc spare_local_clock {flops x y radius} {
  set counts [dict create core_clk 0]
  foreach flop $flops {
    lassign $flop - clock fx fy
    if {abs($fx - $x) + abs($fy - $y) <= $radius} {
      dict incr counts $clock
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc spare_insert {slice_record record} {
  global SPARE_GRID SPARE_LOWER_ROW SPARE_UPPER_ROW SPARE_TIE SPARE_CONTROL_UNITS SPARE_CONTROL_TILE \
    SPARE_CONTROL_REGISTERS SPARE_CONTROL_DISTANCE SPARE_SPACING SPARE_SEARCH \
    SPARE_CLOCK_RADIUS SLICE_BANKS
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set scan_enable [scan_port_net $block scan_en]

  # Scan flops with their clock, and the registers of the control units. The datapath registers that the slice
  # banks select are no control registers, whatever their unit.
  set flops {}
  set control {}
  set pattern "^([join $SPARE_CONTROL_UNITS |])\\."
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_centre $inst] x y
    set clock [scan_clock_root [$inst findITerm CLK]]
    lappend flops [list $inst $clock $x $y]
    if {[regexp $pattern [$inst getName]] && [slice_name_parts [$inst getName] $SLICE_BANKS] eq {}} {
      lappend control [list $x $y $clock]
    }
  }

  # Control tiles, one for each clock, with their registers' centre, most registers first
  set tile [expr {round($SPARE_CONTROL_TILE * $dbu)}]
  set tiles [dict create]
  foreach point $control {
    lassign $point x y clock
    dict lappend tiles [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}] $clock] $point
  }
  set centres {}
  dict for {key points} $tiles {
    if {[llength $points] < $SPARE_CONTROL_REGISTERS} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend centres [list $x $y [llength $points] [lindex $key 2]]
  }
  set centres [lsort -integer -decreasing -index 2 $centres]

  # Cell rows of a cluster
  # The tie cell opens the lower row.
  set tie_master [$db findMaster $SPARE_TIE]
  set rows_of_cluster {}
  set width 0
  foreach row [list $SPARE_LOWER_ROW $SPARE_UPPER_ROW] {
    set cells {}
    set row_width [expr {[llength $rows_of_cluster] == 0 ? [$tie_master getWidth] : 0}]
    foreach {kind master_name count} $row {
      set master [$db findMaster $master_name]
      if {$master == "NULL"} {
        error "spares: no cell $master_name"
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list "${kind}_$index" $master]
        incr row_width [$master getWidth]
      }
    }
    lappend rows_of_cluster $cells
    set width [expr {max($width, $row_width)}]
  }

  # Targets: the grid first, then each control tile without a spare flop close enough
  lassign $SPARE_GRID columns grid_rows
  set targets {}
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list grid [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
        [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]]
    }
  }
  set free [spare_free_rows $block $slice_record]
  set search [expr {round($SPARE_SEARCH * $dbu)}]
  set reach [expr {$SPARE_CONTROL_DISTANCE * $dbu}]
  set spacing [expr {$SPARE_SPACING * $dbu}]
  set placed {}
  set handle [open $record w]
  puts $handle "cluster\tkind\tclock\tinstance\tcell\tx\ty\torient"
  set cluster 0
  set index 0
  while {$index < [llength $targets] || [llength $centres] > 0} {
    if {$index < [llength $targets]} {
      lassign [lindex $targets $index] kind x y
      incr index
    } else {
      lassign [lindex $centres 0] x y - clock
      set centres [lrange $centres 1 end]
      set kind control
    }
    set site [spare_find_site $free $row_height [$core xMin] $site_width $x $y $width $search]
    if {$site eq ""} {
      puts [format "spares: no free site within %s um of the %s target at %.1f %.1f" $SPARE_SEARCH $kind \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      continue
    }

    # A grid cluster takes the clock that the flops around it use. A target whose site lies close to another
    # cluster of its clock adds nothing, and a control tile takes a cluster only if no spare flop of its clock
    # is within reach of it.
    lassign $site row_index left
    set site_x [expr {$left + $width / 2}]
    set site_y [expr {[lindex $free $row_index 0] + $row_height}]
    if {$kind eq "grid"} {
      set clock [spare_local_clock $flops $site_x $site_y [expr {$SPARE_CLOCK_RADIUS * $dbu}]]
    }
    set nearest_site inf
    set nearest inf
    foreach spot $placed {
      lassign $spot spot_x spot_y spot_clock
      if {$spot_clock ne $clock} {
        continue
      }
      set nearest_site [expr {min($nearest_site, hypot($spot_x - $site_x, $spot_y - $site_y))}]
      set nearest [expr {min($nearest, hypot($spot_x - $x, $spot_y - $y))}]
    }
    if {$nearest_site <= $spacing || ($kind eq "control" && $nearest <= $reach)} {
      continue
    }
    set clock_net [[$block findBTerm $clock] getNet]
    set prefix [format "spare_%02d" $cluster]
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $tie_net
    set members [list [list $tie 0]]
    foreach cells $rows_of_cluster offset {0 1} {
      foreach cell $cells {
        lassign $cell name master
        lappend members [list [odb::dbInst_create $block $master "${prefix}_$name"] $offset]
      }
    }
    set cursor {0 0}
    foreach member $members {
      lassign $member inst offset
      lassign [lindex $free [expr {$row_index + $offset}]] row_y orient
      set x_at [expr {$left + [lindex $cursor $offset]}]
      lset cursor $offset [expr {[lindex $cursor $offset] + [[$inst getMaster] getWidth]}]
      $inst setOrient $orient
      $inst setLocation $x_at $row_y
      $inst setPlacementStatus LOCKED
      set master_name [[$inst getMaster] getName]
      if {[regexp {^SDF} $master_name]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        # The scan enable is held from repair until its tree is built.
        set held [$scan_enable isDoNotTouch]
        $scan_enable setDoNotTouch 0
        [$inst findITerm SE] connect $scan_enable
        $scan_enable setDoNotTouch $held
        lappend placed [list [expr {$x_at + [[$inst getMaster] getWidth] / 2}] [expr {$row_y + $row_height / 2}] $clock]
      } elseif {$inst ne $tie} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      puts $handle [join [list $cluster $kind $clock [$inst getName] $master_name \
        [format %.3f [expr {double($x_at) / $dbu}]] [format %.3f [expr {double($row_y) / $dbu}]] $orient] "\t"]
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    for {set offset 0} {$offset < 2} {incr offset} {
      set row [lindex $free [expr {$row_index + $offset}]]
      lset free [expr {$row_index + $offset}] 2 [spare_take [lindex $row 2] $left [expr {$left + $width}]]
    }
    incr cluster
  }
  close $handle
  puts "spares: $cluster clusters of [llength $members] cells, [expr {$cluster * [llength $members]}] cells"
}
