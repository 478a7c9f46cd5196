source flow/settings.tcl
source flow/scan.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)
file mkdir $out

# LIBRARIES AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $VT_FLAVOURS {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
  read_lef $platform/lef/$macro.lef
}
foreach flavour $VT_FLAVOURS {
  set files [glob -nocomplain $LIB_DIR/asap7sc7p5t_*_${flavour}VT_SS_nldm_*.lib]
  if {[llength $files] != 5} {
    error "expected five SS Liberty files of ${flavour}VT in $LIB_DIR, found [llength $files]"
  }
  foreach file $files {
    read_liberty $file
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $LIB_DIR/$macro.lib
}
read_verilog $::env(HXE_NETLIST)
link_design $DESIGN_NAME
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {abs($macro_area - $MACRO_AREA_UM2) > 1.0} {
  error "macro area [format %.1f $macro_area] um2 differs from the planned $MACRO_AREA_UM2"
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_x0 $CORE_MARGIN
set core_y0 $CORE_MARGIN
if {$FRAME eq "" && $CORE_ROWS ne ""} {
  set core_height [expr {$CORE_ROWS * $row_height}]
  set core_width [expr {$CORE_SITES * $site_width}]
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  set die_x1 [expr {$core_x1 + $CORE_MARGIN}]
  set die_y1 [expr {$core_y1 + $CORE_MARGIN}]
  puts "floorplan: core of $CORE_ROWS rows by $CORE_SITES sites from the settings"
} elseif {$FRAME eq ""} {
  set core_target [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
  set core_height [expr {round(sqrt($core_target * $CORE_ASPECT_RATIO) / $row_height) * $row_height}]
  set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  set die_x1 [expr {$core_x1 + $CORE_MARGIN}]
  set die_y1 [expr {$core_y1 + $CORE_MARGIN}]
} else {
  source $FRAME
  lassign $frame_die - - die_x1 die_y1
  set core_x1 [expr {$die_x1 - $CORE_MARGIN}]
  set core_y1 [expr {$die_y1 - $CORE_MARGIN}]
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  puts "floorplan: die and pins from $FRAME"
}
initialize_floorplan -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site $PLACE_SITE
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um = %.1f um2, die %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $die_x1 $die_y1 \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] != $count} {
    error "expected $count instances of $master_name, found [dict size $found]"
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# A macro's pins are on M4, so its y is moved onto the M4 track grid: down for a macro that hangs from the
# north edge or from another macro, up for one that stands on the south edge or on another macro.
proc on_track {inst y direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [lsort -integer -unique [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set offset ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set offset [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
    }
    if {$offset ne ""} {
      break
    }
  }
  if {$offset eq ""} {
    error "macro [$inst getName] has no signal pin on M4"
  }
  set y_dbu [expr {round($y * $dbu)}]
  set remainder [expr {($y_dbu + $offset - $origin) % $pitch}]
  if {$remainder != 0} {
    if {$direction eq "down"} {
      set y_dbu [expr {$y_dbu - $remainder}]
    } else {
      set y_dbu [expr {$y_dbu + $pitch - $remainder}]
    }
  }
  return [expr {double($y_dbu) / $dbu}]
}

proc top_of {inst} {
  return [expr {double([[$inst getBBox] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc bottom_of {inst} {
  return [expr {double([[$inst getBBox] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc put_macro {inst x y orientation direction} {
  set y [on_track $inst $y $direction]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lassign [macro_size $inst] width height
  puts [format "macro: %-45s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set link_data [lindex [macros_of fakeram7_256x256 1] 0]
set link_last [lindex [macros_of fakeram7_256x32 1] 0]
lassign [macros_of fakeram_256x128 2] reorder_data_0 reorder_data_1
set reorder_tag [lindex [macros_of fakeram7_64x28 1] 0]
lassign [macros_of fakeregfile_64x64 4] staging_0 staging_1 staging_2 staging_3
lassign [macro_size $link_data] link_width link_height
lassign [macro_size $link_last] last_width last_height
lassign [macro_size $reorder_data_0] reorder_width reorder_height
lassign [macro_size $staging_0] staging_width staging_height
set centre [expr {($core_x0 + $core_x1) / 2}]

if {$MACRO_ARRANGEMENT eq "square"} {
  # Two lanes across the square core, transmit in the north and receive in the south. Built from
  # the east: the staging pairs leave ROW_MIN_WIDTH of rows at the east edge, the link store abuts
  # their west column, and the reorder column stands south-west of the link store, so that the
  # multiplier bay lies over the reorder column in front of the link store's pins.
  set staging_east [snap [expr {$core_x1 - $ROW_MIN_WIDTH - $staging_width}] $site_width]
  set link_x [snap [expr {$staging_east - $STAGING_CHANNEL - $staging_width - $link_width}] $site_width]
  set staging_west [expr {$link_x + $link_width}]

  # Staging: two columns of two from the north edge, the west column mirrored, both facing the
  # serializer channel between them; links 0 to 3 in the top row.
  set staging_top [expr {$core_y1 - $staging_height}]
  put_macro $staging_0 $staging_east $staging_top R0 down
  put_macro $staging_1 $staging_west $staging_top MY down
  set staging_low [expr {[bottom_of $staging_0] - $MACRO_TRACK_GAP - $staging_height}]
  put_macro $staging_2 $staging_east $staging_low R0 down
  put_macro $staging_3 $staging_west $staging_low MY down

  # Link store from the north edge, pins facing west into the bay.
  put_macro $link_data $link_x [expr {$core_y1 - $link_height}] R0 down

  # Reorder data on the south edge, pins facing west towards the rebuild; the west macro's pins get
  # a channel of their own in front of them. The link store's lowest read-data pin is 0.05 um above
  # its foot, level with the east macro's top, so that macro stands a pin keep-out west of the link
  # store's pin edge.
  set reorder_x1 [expr {$link_x - $MACRO_PIN_KEEPOUT - $reorder_width}]
  set reorder_x0 [snap [expr {$reorder_x1 - $REORDER_CHANNEL - $reorder_width}] $site_width]
  put_macro $reorder_data_0 $reorder_x0 $core_y0 R0 up
  put_macro $reorder_data_1 $reorder_x1 $core_y0 R0 up
  put_macro $reorder_tag $reorder_x0 [expr {[top_of $reorder_data_0] + $MACRO_TRACK_GAP}] R0 up

  # Entry 8 of the link word from the north edge at the bay's west end, mirrored so that its pins
  # face east into the bay, with at least ROW_MIN_WIDTH of rows west of it.
  set last_x [snap [expr {$reorder_x0 - $last_width}] $site_width]
  set last_min [expr {ceil(($core_x0 + $ROW_MIN_WIDTH - 1e-6) / $site_width) * $site_width}]
  set last_x [expr {max($last_x, $last_min)}]
  put_macro $link_last $last_x [expr {$core_y1 - $last_height}] MY down

  set east_strip [expr {$core_x1 - $staging_east - $staging_width}]
  if {$east_strip < $ROW_MIN_WIDTH || $reorder_x0 < $last_x + $last_width} {
    error "core too narrow for the lanes: east strip [format %.2f $east_strip] um"
  }
} elseif {$MACRO_ARRANGEMENT eq "row"} {
  # Reorder data on the south edge, just west of centre, pins facing west towards the rebuild.
  # The second macro's pins need a channel of their own in front of them.
  set reorder_east [snap [expr {$centre - $LINK_STORE_BAY_MIN / 2}] $site_width]
  set reorder_x1 [expr {$reorder_east - $reorder_width}]
  set reorder_x0 [snap [expr {$reorder_x1 - $REORDER_CHANNEL - $reorder_width}] $site_width]
  put_macro $reorder_data_0 $reorder_x0 $core_y0 R0 up
  put_macro $reorder_data_1 $reorder_x1 $core_y0 R0 up

  # Tag store on top of the first data macro, its pins beside the data macros' address pins.
  put_macro $reorder_tag $reorder_x0 [expr {[top_of $reorder_data_0] + $MACRO_TRACK_GAP}] R0 up

  # Link store on the north edge east of centre, pins facing west into the multiplier bay
  # that lies north of the reorder macros.
  set link_x [expr {$reorder_east + $LINK_STORE_BAY_MIN}]
  put_macro $link_data $link_x [expr {$core_y1 - $link_height}] R0 down

  # Entry 8 of the link word: on the north edge west of the reorder column, mirrored so that
  # its pins face east across a channel into the same bay.
  set last_x [snap [expr {$reorder_x0 - $REORDER_CHANNEL - $last_width}] $site_width]
  put_macro $link_last $last_x [expr {$core_y1 - $last_height}] MY down

  # Staging: two columns of two behind the link store, the west column mirrored, both facing
  # the serializer channel between them. Macro m serves links 2m and 2m+1, so links 0 to 3
  # sit in the top row, next to their pins on the north half of the east edge.
  set staging_west [expr {$link_x + $link_width}]
  set staging_east [snap [expr {$staging_west + $staging_width + $STAGING_CHANNEL}] $site_width]
  set staging_top [expr {$core_y1 - $staging_height}]
  put_macro $staging_0 $staging_east $staging_top R0 down
  put_macro $staging_1 $staging_west $staging_top MY down
  set staging_low [expr {[bottom_of $staging_0] - $MACRO_TRACK_GAP - $staging_height}]
  put_macro $staging_2 $staging_east $staging_low R0 down
  put_macro $staging_3 $staging_west $staging_low MY down
  set east_strip [expr {$core_x1 - $staging_east - $staging_width}]
  if {$east_strip < $ROW_MIN_WIDTH || $last_x - $core_x0 < $ROW_MIN_WIDTH} {
    error "core too narrow for the macro columns: east strip [format %.2f $east_strip] um"
  }

} else {
  error "unknown macro arrangement $MACRO_ARRANGEMENT"
}

# SCAN FLOPS
scan_swap_flops
scan_gate_test_enable

# ROWS, HALOS AND TAPS
# Row pieces narrower than ROW_MIN_WIDTH would get no taps, so they are dropped.
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y -row_min_width $ROW_MIN_WIDTH

# Soft blockages in front of every macro's pin edge keep logic from filling the pin access,
# and leave room for the buffers that hold repair puts there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set keepout [expr {round($MACRO_PIN_KEEPOUT * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $keepout}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $keepout}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# PINS
proc read_pin_order {file} {
  set handle [open $file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  return $pins
}

# Pins of one stretch of an edge, evenly spread in the given order, alternating two layers.
proc place_pin_row {pins edge from to layers} {
  global die_x1 die_y1
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west {set location "0 $along"}
      east {set location "$die_x1 $along"}
      north {set location "$along $die_y1"}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc pins_matching {pins pattern} {
  return [lsearch -all -inline -regexp $pins $pattern]
}

set middle [expr {$die_y1 / 2}]
set west [read_pin_order $PIN_ORDER_WEST]
set east [read_pin_order $PIN_ORDER_EAST]
set corner 2.0

# West and east: north to south in file order, so each half runs from its top down.
place_pin_row [pins_matching $west {^sp_in_}] west [expr {$die_y1 - $corner}] $middle $IO_PLACER_H
place_pin_row [pins_matching $west {^(sp_out_|dem_)}] west $middle $corner $IO_PLACER_H
place_pin_row [pins_matching $east {^tx_}] east [expr {$die_y1 - $corner}] $middle $IO_PLACER_H
place_pin_row [pins_matching $east {^rx_}] east $middle $corner $IO_PLACER_H
if {[llength $west] != [llength [pins_matching $west {^(sp_in_|sp_out_|dem_)}]]
    || [llength $east] != [llength [pins_matching $east {^(tx_|rx_)}]]} {
  error "pin order files hold ports of another edge"
}

# North: APB over the west part, clocks, resets and scan enable at the middle, the load
# stream over the link store. Scan ports are moved over their chains after stitching.
proc ports_named {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
set apb [ports_named {^apb_(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)}]
set control {core_clk apb_clk core_rst_n apb_rst_n scan_en}
set load [ports_named {^ld_}]
set scan [ports_named {^scan_(in|out)}]
place_pin_row $apb north [expr {0.05 * $die_x1}] [expr {0.35 * $die_x1}] $IO_PLACER_V
place_pin_row $control north [expr {$centre - 2}] [expr {$centre + 2}] $IO_PLACER_V
place_pin_row $load north [expr {$link_x + 1}] [expr {$link_x + $link_width - 1}] $IO_PLACER_V
place_pin_row $scan north [expr {0.05 * $die_x1}] [expr {0.95 * $die_x1}] {M7}
set placed [expr {[llength $west] + [llength $east] + [llength $apb] + [llength $control] + [llength $load] + [llength $scan]}]
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] ports placed"
}

# A given north edge: every north pin takes its listed layer and place, in the listed order.
if {$NORTH_PINS ne ""} {
  source $NORTH_PINS
  set listed [dict create]
  foreach {name layer x} $north_pins {
    place_pin -pin_name $name -layer $layer -location "$x $die_y1" -force_to_die_boundary
    dict set listed $name 1
  }
  set north [concat $apb $control $load $scan]
  if {[dict size $listed] != [llength $north] || [llength [lmap name $north {expr {[dict exists $listed $name] ? [continue] : $name}}]] > 0} {
    error "$NORTH_PINS lists [dict size $listed] pins, the north edge has [llength $north]"
  }
}

# Within a frame every pin takes the frame's layer and place, the scan ports' too.
if {$FRAME ne ""} {
  if {[llength $frame_pins] != 4 * [llength [$block getBTerms]]} {
    error "the frame holds [expr {[llength $frame_pins] / 4}] pins, the netlist [llength [$block getBTerms]] ports"
  }
  foreach {name layer x y} $frame_pins {
    place_pin -pin_name $name -layer $layer -location "$x $y" -force_to_die_boundary
  }
}

# POWER GRID
source flow/power_grid.tcl

# ROUTING LAYERS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
