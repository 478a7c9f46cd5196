source flow/settings.tcl
set handoff $::env(HXE_HANDOFF)
set source_sdc $::env(HXE_SDC)
set target_sdc $::env(HXE_HANDOFF_SDC)

# BOTH CORNERS
# The budgets' reference pin is chosen with both corners loaded, so that one file serves both. The
# final netlist and the hand-off parasitics are the ones that the models are written from.
define_corners ss ff
foreach corner {SS FF} {
  foreach flavour $VT_FLAVOURS {
    foreach {group date} $CELL_LIBRARIES {
      read_liberty -corner [string tolower $corner] $LIB_DIR/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib
    }
  }
  foreach macro $MACRO_CELLS {
    read_liberty -corner [string tolower $corner] $LIB_DIR/$macro.lib
  }
}
read_verilog $handoff/$DESIGN_NAME.v
link_design $DESIGN_NAME
foreach corner {ss ff} {
  read_spef -corner $corner $handoff/${DESIGN_NAME}_$corner.spef
}
set ::clock_tree_built 1

# RECORDING
# Every SDC command is run as the project's file gives it, and written out with its objects by name.
# Tcl variables, loops and the helper's procs are evaluated here and leave nothing in the output.
namespace eval handoff {
  variable depth 0
  variable lines {}
  variable explained {}
  variable sdc_commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
    set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
    set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
    set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
    set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense
    set_timing_derate set_units
  }
}

proc handoff::wrap {command} {
  rename ::$command ::handoff::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    # The timer reads its callers' frames as lists, so every line here must be one.
    set call [linsert $args 0 ::handoff::sdc_COMMAND]
    incr ::handoff::depth
    set failed [catch {uplevel 1 $call} result options]
    incr ::handoff::depth -1
    if {!$failed && $::handoff::depth == 0} {
      ::handoff::record COMMAND $args
    }
    return -options $options $result
  }]
}
foreach command $handoff::sdc_commands {
  handoff::wrap $command
}

proc handoff::object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc handoff::braced {names} {
  set text [join $names " "]
  if {[regexp {^[A-Za-z0-9_/.*]+$} $text]} {
    return $text
  }
  if {[string length $text] > 90} {
    set wrapped ""
    set row ""
    foreach name $names {
      if {[string length "$row $name"] > 100} {
        append wrapped "\n  [string trim $row]"
        set row ""
      }
      append row " $name"
    }
    return "\{$wrapped\n  [string trim $row]\n\}"
  }
  return "\{$text\}"
}

proc handoff::same_set {objects query} {
  set names [lsort [lmap object $objects {get_full_name $object}]]
  set others [lsort [lmap object [uplevel #0 $query] {get_full_name $object}]]
  return [expr {$names eq $others}]
}

# Ports of a bus that are all present are written as the bus with a wildcard.
proc handoff::ports {objects} {
  foreach query {all_inputs all_outputs} {
    if {[same_set $objects $query]} {
      return "\[$query\]"
    }
  }
  set order {}
  set bits {}
  foreach port $objects {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $name
      set key "bus $base"
    } else {
      set key "port $name"
    }
    if {$key ni $order} {
      lappend order $key
    }
  }
  set names {}
  foreach key $order {
    lassign $key kind name
    if {$kind eq "port"} {
      lappend names $name
    } elseif {[llength [dict get $bits $name]] == [llength [get_ports -quiet "$name\[*\]"]]} {
      lappend names "$name\[*\]"
    } else {
      lappend names {*}[dict get $bits $name]
    }
  }
  return "\[get_ports [braced $names]\]"
}

proc handoff::objects {objects} {
  set types [lsort -unique [lmap object $objects {object_type $object}]]
  if {[llength $types] != 1} {
    error "handoff: a list mixes objects of kinds $types"
  }
  switch $types {
    Port {
      set text [ports $objects]
    }
    Clock {
      set text [expr {[same_set $objects all_clocks] ? {[all_clocks]}
        : "\[get_clocks [braced [lmap clock $objects {get_name $clock}]]\]"}]
    }
    Pin {
      set text "\[get_pins [braced [lmap pin $objects {get_full_name $pin}]]\]"
    }
    Instance {
      set text "\[get_cells [braced [lmap cell $objects {get_full_name $cell}]]\]"
    }
    Net {
      set text "\[get_nets [braced [lmap net $objects {get_full_name $net}]]\]"
    }
    LibertyCell {
      set text "\[get_lib_cells [braced [lsort -unique [lmap cell $objects {string cat */ [get_name $cell]}]]]\]"
    }
    default {
      error "handoff: no SDC query for objects of kind $types"
    }
  }
  # The query must find exactly the objects that the project's file named.
  if {![same_set $objects [string range $text 1 end-1]]} {
    error "handoff: $text does not find the objects that the constraints named"
  }
  return $text
}

proc handoff::word {word} {
  if {[llength $word] > 0 && [object_type [lindex $word 0]] ne ""} {
    return [objects $word]
  }
  if {[regexp {^-?[A-Za-z0-9_.]+$} $word]} {
    return $word
  }
  return [braced $word]
}

proc handoff::record {command arguments} {
  variable lines
  variable explained
  set words [list $command]
  foreach argument $arguments {
    lappend words [word $argument]
  }
  # A budget against a reference pin gets the mean clock arrival that the pin stands for.
  set clock [expr {"-clock" in $arguments ? [lindex $arguments [lsearch -exact $arguments -clock]+1] : ""}]
  if {"-reference_pin" in $arguments && $clock ni $explained} {
    lappend explained $clock
    set means [lmap corner {ss ff} {format %.1f [mean_clock_arrival $clock $corner]}]
    lappend lines "# $clock reaches its registers at a mean of [lindex $means 0] ps at SS and [lindex $means 1] ps at FF."
    lappend lines "# Its budgets count from the clock pin below, the register nearest that mean at both corners."
  }
  lappend lines [join $words " "]
}

# SOURCE TEXT
# Files of the repository that the constraints source are read in line; the helper is run.
proc handoff::source_lines {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set result {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included] && [file pathtype $included] eq "relative"} {
      lappend result {*}[source_lines $included]
    } else {
      lappend result $line
    }
  }
  return $result
}

set output [list \
  "# Written by scripts/handoff_sdc.tcl from $source_sdc on the final layout; do not edit." \
  "# Plain SDC in ps and fF: the budgets' reference pins and every object are resolved." \
  "set_units -time ps -capacitance fF"]
set comments {}
set command ""
foreach line [handoff::source_lines $source_sdc] {
  if {$command eq "" && [regexp {^\s*#} $line]} {
    # Notes on the flow's own mechanics do not apply to a resolved file.
    if {![regexp {clock_tree_built|sdc\.tcl|at_mean_arrival} $line]} {
      lappend comments [string trim $line]
    }
    continue
  }
  if {$command eq "" && [string trim $line] eq ""} {
    continue
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set handoff::lines {}
  if {[catch {uplevel #0 $command} message]} {
    puts $::errorInfo
    error "handoff: $source_sdc: $message"
  }
  set command ""
  if {[llength $handoff::lines]} {
    if {[llength $comments]} {
      lappend output "" {*}$comments
      set comments {}
    }
    lappend output {*}$handoff::lines
  }
}
if {$command ne ""} {
  error "handoff: $source_sdc ends inside a command"
}

set handle [open $target_sdc w]
puts $handle [join $output "\n"]
close $handle
puts "handoff: $target_sdc, [llength $output] lines"
