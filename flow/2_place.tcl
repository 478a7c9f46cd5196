source flow/settings.tcl
source flow/scan.tcl
source flow/slices.tcl
source flow/spares.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)

# DESIGN AND TIMING
read_db $out/1_floorplan.odb
foreach flavour $VT_FLAVOURS {
  foreach file [glob $LIB_DIR/asap7sc7p5t_*_${flavour}VT_SS_nldm_*.lib] {
    read_liberty $file
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $LIB_DIR/$macro.lib
}
read_sdc $::env(HXE_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $M8_RESISTANCE -capacitance 1e-10
set_layer_rc -layer M9 -resistance $M9_RESISTANCE -capacitance 1e-10
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# GLOBAL PLACEMENT
# A first placement without slices shows where each register bank wants to be. The scan
# enable tree is built by location later, so repair leaves that net alone until then.
# Timing-driven placement keeps the buffers of its own repair passes by default, placed for a
# rough spread (overflow 0.3 and 0.18) that the slices and the passes below then change; they
# are left out, and repair buffers the nets once the cells are legal.
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_enable
set start [clock seconds]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $PLACE_DENSITY
puts "place: global placement [expr {[clock seconds] - $start}] s"

# DATAPATH SLICES
place_slices $SLICE_BANKS $SLICE_DENSITY $SLICE_BAND_ROWS $SLICE_PIN_DEPTH $SLICE_PATH_DEPTH \
  $out/2_place_slices.tsv $SLICE_SOUTH_ROWS $SLICE_NORTH_ROWS

# LOGIC AROUND THE SLICES
# The logic is placed around the slices, the flops then move along their bands to the
# columns of their shortest wires, and the logic follows them.
set start [clock seconds]
global_placement -incremental -density $PLACE_DENSITY
for {set pass 0} {$pass < $SLICE_PASSES} {incr pass} {
  refine_slices $SLICE_DENSITY $out/2_place_slices.tsv
  global_placement -incremental -density $PLACE_DENSITY
}
puts "place: incremental placement [expr {[clock seconds] - $start}] s"

# SPARE CELLS
# Placed once the slice registers hold their bands, and ahead of the scan chains, which take the spare flops.
# Their placement status keeps every later stage from moving them.
spare_insert $out/2_place_slices.tsv $out/2_place_spares.tsv

# SCAN CHAINS BY LOCATION
# Stitched once the slice registers have their sites, so that each link is short.
scan_stitch $SCAN_CHAINS_CORE $SCAN_CHAINS_APB $SCAN_SYNC_FIRST_STAGE
unset_dont_touch $scan_enable
scan_enable_tree $SCAN_EN_FANOUT $SCAN_EN_FANOUT_UPPER $SCAN_EN_BUFFER
global_placement -incremental -density $PLACE_DENSITY

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the block's pins see one known load and drive.
buffer_ports -inputs -outputs

# REPAIR AND LEGAL SITES
# Timing is repaired here on the placement's wire estimates, so that the clock tree starts
# from a placement that meets the clock; the slice registers keep their sites.
estimate_parasitics -placement
repair_design
if {$PLACE_SNAPSHOT} {
  write_def $out/2_place_unrepaired.def
}
set start [clock seconds]
repair_timing -setup -setup_margin $SETUP_MARGIN_PLACE
puts "place: timing repair [expr {[clock seconds] - $start}] s"

# TIE CELLS AT THE MACROS
# Repair gives every constant pin a tie cell of its own. A register file's 64 write-mask pins lie within
# 6 um of its pin edge, so one tie cell beside a macro's pins of one value serves them all, and its net
# is kept from later repair. The tie cells have no load limit in the library.
set block [ord::get_db_block]
set merged 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set pins_by_tie [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set tie [$driver getInst]
      if {[$driver isOutputSignal] && [regexp {^TIE(HI|LO)} [[$tie getMaster] getName]] &&
          [llength [$net getITerms]] == 2} {
        dict lappend pins_by_tie [[$tie getMaster] getName] [list $iterm $tie $net]
      }
    }
  }
  dict for {master entries} $pins_by_tie {
    lassign [lindex $entries 0] - kept_tie kept_net
    set x 0
    set y 0
    foreach entry $entries {
      lassign $entry iterm tie net
      set box [$iterm getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
      if {$tie eq $kept_tie} {
        continue
      }
      $iterm disconnect
      $iterm connect $kept_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr merged
    }
    $kept_tie setLocation [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
    $kept_net setDoNotTouch 1
  }
}
puts "place: $merged tie cells at macro pins merged into one a macro and value"

detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns

# Cells by threshold voltage, taps left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(?!TAPCELL).*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]

# STAGE CHECKS
# The stage stops on a macro off the core, off its orientations or overlapping another, and on a supply net
# in pieces. A constraint that matches nothing fails the stage through its log. The setup check is printed
# for the record; the reset inputs show there as unconstrained, because their bound has no clock, and the
# early constraints check judges endpoints instead.
set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name is placed [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set next [$other getBBox]
    set width [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
    set height [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
    if {$width > 0 && $height > 0} {
      error "macros $name and [$other getName] overlap"
    }
  }
}
puts "place: [llength $macros] macros inside the core, fixed, R0 or MY, apart"
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} {
    error "supply net $supply is in pieces"
  }
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

write_db $out/2_place.odb
write_def $out/2_place.def

# CONGESTION ESTIMATE
# Global routing only for its report; nothing of it is kept in the files above.
global_route -congestion_report_file $out/2_place_congestion.rpt -allow_congestion -verbose
