source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set session $::env(HXE_SESSION)
set out $::env(HXE_OUT)
set timing_corners $::env(HXE_CORNERS)
foreach corner $timing_corners {
  if {$corner ni {slow fast}} {
    error "port hold: HXE_CORNERS takes slow and fast, not '$corner'"
  }
}
set corner_names {slow SS fast FF}
file mkdir $out

# DESIGN AND TIMING AS IN THE ECO STAGE
# The constraints are read ahead of the parasitics, in the ECO stage's order, so that the budgets keep the
# reference pin that the ECO repaired against. HXE_PARASITICS_FIRST=1 reads the parasitics ahead of the
# constraints as well, so that the pin is chosen on extracted wires, and again after them, since the ports'
# loads are timed only when the parasitics are read after set_load. A DEF is read with the LEF files of
# HXE_LEF, for a timer that cannot read the router's database.
proc read_parasitics {} {
  global timing_corners
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(HXE_SPEF)
  }
}
set parasitics_first [expr {[info exists ::env(HXE_PARASITICS_FIRST)] && $::env(HXE_PARASITICS_FIRST) eq "1"}]
if {[file extension $::env(HXE_DATABASE)] eq ".def"} {
  foreach lef $::env(HXE_LEF) {
    read_lef $lef
  }
  read_def $::env(HXE_DATABASE)
} else {
  read_db $::env(HXE_DATABASE)
}
source flow/corners.tcl
set ::clock_tree_built 1
if {$parasitics_first} {
  read_parasitics
}
read_sdc $::env(HXE_SDC)
read_parasitics
write_sdc $out/$session.sdc

# REFERENCE PINS
# One pin a clock serves every port budget on that clock, whatever the corners loaded.
set handle [open $out/$session.sdc]
set references [dict create]
foreach {line clock pin} [regexp -all -inline -line \
    {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "port hold: $clock has two reference pins, [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}
close $handle
if {[dict size $references] == 0} {
  error "port hold: the constraints as read name no reference pin"
}
set handle [open $out/${session}_reference.tsv w]
puts $handle "corner\tclock\tpin\tearly_ps\tlate_ps"
foreach corner $timing_corners {
  dict for {clock pin} $references {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "port hold: no rising arrival of $clock at $pin ($corner): $text"
    }
    puts $handle "[dict get $corner_names $corner]\t$clock\t$pin\t$early\t$late"
  }
}
close $handle

# HOLD PATHS
# The worst path to every hold endpoint, as sign-off lists them, and the worst path of every pair of a port
# and a register, since sign-off names one startpoint an endpoint only.
proc write_paths {handle corner kind paths} {
  foreach path $paths {
    puts $handle [format "%s\t%s\t%.3f\t%s\t%s" $corner $kind [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  return [llength $paths]
}

set handle [open $out/$session.tsv w]
puts $handle "corner\tkind\tslack_ps\tendpoint\tstartpoint"
foreach corner $timing_corners {
  set name [dict get $corner_names $corner]
  set endpoints [write_paths $handle $name endpoint \
    [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1]]
  set inputs 0
  foreach port [all_inputs -no_clocks] {
    incr inputs [write_paths $handle $name input \
      [find_timing_paths -path_delay min -corner $corner -from $port -group_path_count 1000000 -endpoint_path_count 1]]
  }
  set outputs 0
  foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      incr outputs [write_paths $handle $name output [find_timing_paths -path_delay min -corner $corner -from $start -to $port]]
    }
  }
  puts "port hold, $session at $name: $endpoints endpoints, $inputs input and $outputs output port paths"
}
close $handle

# WORST PORT PATHS AS TIMED
set handle [open $out/$session.rpt w]
foreach corner $timing_corners {
  set name [dict get $corner_names $corner]
  foreach {title ends} [list INPUTS [list -from [all_inputs -no_clocks]] OUTPUTS [list -to [all_outputs]]] {
    with_output_to_variable report [list report_checks -path_delay min -corner $corner {*}$ends \
      -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 3]
    puts $handle "PORT HOLD, $session, $title AT $name\n$report"
  }
}
close $handle
puts "port hold, $session: reference pins [dict values $references]"
