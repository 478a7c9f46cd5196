source flow/settings.tcl
set corner $::env(HXE_CORNER)
set view $::env(HXE_VIEW)
set sdc $::env(HXE_TIMING_SDC)
if {$view ni {layout netlist top}} {
  error "timing: HXE_VIEW must be layout, netlist or top, not '$view'"
}

# CELLS OF ONE CORNER
foreach flavour $VT_FLAVOURS {
  foreach {group date} $CELL_LIBRARIES {
    read_liberty $LIB_DIR/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $LIB_DIR/$macro.lib
}

# DESIGN AND CONSTRAINTS
# layout: the final database in the router. netlist: the final netlist in the timer. top: the timing
# model under a top module that wires each of its pins to a port of the same name.
# The project's own constraints measure the clock tree as they are read, so the timer reads the
# parasitics first; the router times a load set after the parasitics wrongly, so it reads them last.
# Messages between the two marks belong to the constraints.
set ::clock_tree_built 1
if {$view eq "layout"} {
  read_db $::env(HXE_DATABASE)
  puts "TIMING SDC BEGIN $sdc"
  read_sdc $sdc
  puts "TIMING SDC END"
  read_spef $::env(HXE_SPEF)
} elseif {$view eq "netlist"} {
  read_verilog $::env(HXE_NETLIST)
  link_design $DESIGN_NAME
  read_spef $::env(HXE_SPEF)
  puts "TIMING SDC BEGIN $sdc"
  read_sdc $sdc
  puts "TIMING SDC END"
} else {
  read_liberty $::env(HXE_MODEL)
  read_verilog $::env(HXE_NETLIST)
  link_design $::env(HXE_TOP)
  puts "TIMING MODEL [llength [get_cells -quiet -filter "ref_name == $DESIGN_NAME" *]]"
  puts "TIMING SDC BEGIN $sdc"
  read_sdc $sdc
  puts "TIMING SDC END"
}

# FIGURES
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach port [get_ports *] {
  set figures {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend figures [get_property $port $property]
  }
  puts "TIMING PORT [get_full_name $port] [get_property $port direction] [join $figures " "]"
}
# The constraints as the timer holds them, every object by name.
if {[info exists ::env(HXE_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(HXE_WRITE_SDC)
}

# CLOCK PINS
# The least period of each clock, the worst pulse width of each level and the earliest and latest clock
# arrival at the registers: from the block's own registers in the block, from the model's clock pins at the
# top. The model writer counts no clock reconvergence pessimism in the pulse widths and no derates in the
# insertion delay, so both views are also timed that way.
proc clock_pulse_widths {} {
  with_output_to_variable text {
    report_check_types -min_pulse_width -max_count 1000000 -no_line_splits -digits 3
  }
  set worst {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \((low|high)\)\s+\S+\s+\S+\s+(\S+)} $line -> pin level slack]} {
      foreach clock [get_property [get_pins $pin] clocks] {
        set key [list [get_name $clock] $level]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
      }
    }
  }
  return $worst
}

if {[info exists ::env(HXE_CLOCK_PINS)]} {
  if {$view eq "top"} {
    with_output_to_variable text {
      report_check_types -min_period -verbose -max_count 1000 -digits 3
    }
    foreach {-> pin least} [regexp -all -inline {Pin: (\S+)\s+\S+\s+period\s+(-?[\d.]+)\s+min period} $text] {
      foreach clock [get_property [get_pins $pin] clocks] {
        puts "TIMING PERIOD [get_name $clock] [expr {abs($least)}]"
      }
    }
  } else {
    with_output_to_variable text {
      report_clock_min_period
    }
    foreach {-> clock least} [regexp -all -inline -line {^(\S+) period_min = (\S+) fmax} $text] {
      puts "TIMING PERIOD $clock $least"
    }
  }

  set with_crpr [clock_pulse_widths]
  set sta_crpr_enabled 0
  set without_crpr [clock_pulse_widths]
  set sta_crpr_enabled 1
  dict for {key slack} $without_crpr {
    puts "TIMING WIDTH [join $key " "] $slack [dict get $with_crpr $key]"
  }

  foreach early_late {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $early_late $kind 1.0
    }
  }
  set internal [expr {$view eq "top" ? "-include_internal_latency" : ""}]
  with_output_to_variable text {
    report_clock_latency -digits 3 {*}$internal
  }
  set clock ""
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> earliest latest]} {
      puts "TIMING LATENCY $clock $edge $earliest $latest"
    }
  }
}
puts "TIMING DONE"
