# TIMING CORNERS
# Setup is judged at the slow corner and hold at both. The macros have only a typical view, which
# serves both corners; the constraints derate it. A script that judges one corner alone sets
# timing_corners before it reads this file.
if {![info exists timing_corners]} {
  set timing_corners {slow fast}
}
define_corners {*}$timing_corners
foreach flavour $VT_FLAVOURS {
  foreach {group date} $CELL_LIBRARIES {
    if {"slow" in $timing_corners} {
      read_liberty -corner slow $LIB_DIR/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_${date}.lib
    }
    if {"fast" in $timing_corners} {
      read_liberty -corner fast [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_FF_nldm_${date}.lib*]
    }
  }
}
foreach macro $MACRO_CELLS {
  foreach corner $timing_corners {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
set_dont_use $DONT_USE_CELLS

# WIRE RESISTANCE AND CAPACITANCE
# The platform estimates clock wires at the mean of all layers; the tree is routed on M5 and above,
# so its wires take M5's values. M8 and M9 carry only the grid, and get the extraction rules' values
# so that the drop analysis can run.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $M8_RESISTANCE -capacitance 1e-10
set_layer_rc -layer M9 -resistance $M9_RESISTANCE -capacitance 1e-10
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# EXTRACTED PARASITICS
# The extraction is written as SPEF and read for each corner; both corners take the same file, since the
# kit has one set of extraction rules.
proc read_extracted_parasitics {file} {
  global platform timing_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner $timing_corners {
    read_spef -corner $corner $file
  }
}

# HOLD REPAIR
# Hold repair alone may use the kit's delay cells. A delay cell put beside a driver can be left with a
# long wire to its load, so the slew and load limits are repaired after it.
proc repair_hold {margin} {
  global HOLD_DELAY_CELLS HOLD_REPAIR_OPTIONS
  unset_dont_use $HOLD_DELAY_CELLS
  repair_timing -hold -hold_margin $margin {*}$HOLD_REPAIR_OPTIONS
  set_dont_use $HOLD_DELAY_CELLS
  repair_design
}

# ROUTER MARKERS
# The router writes one marker a violation, each with its box.
proc count_markers {file} {
  set handle [open $file]
  set count [regexp -all -line {bbox} [read $handle]]
  close $handle
  return $count
}

# FIGURES OF A STAGE
# Worst setup slack at the slow corner, hold at both, clock skew, Vt shares and area. Hold is judged
# again in a session for each corner, as sign-off does, since one session with both corners can mix
# their clock latencies.
proc report_stage {stage} {
  global timing_corners
  set line "$stage:"
  if {"slow" in $timing_corners} {
    append line [format " setup WNS %.1f ps, TNS %.1f ps (slow);" [worst_slack -max -corner slow] \
      [total_negative_slack -max -corner slow]]
  }
  foreach corner $timing_corners {
    append line [format " hold %.1f ps, TNS %.1f ps (%s);" [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner] $corner]
  }
  puts [string trimright $line ";"]
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  puts [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $stage $total \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
  foreach corner $timing_corners {
    report_clock_latency -corner $corner
    report_clock_skew -setup -corner $corner
    report_clock_skew -hold -corner $corner
  }
  report_design_area
}
