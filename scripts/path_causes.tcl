source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)
set corner $::env(HXE_CORNER)
set check $::env(HXE_CHECK)
set paths $::env(HXE_PATHS)
if {$corner ni {slow fast} || $check ni {setup hold}} {
  error "path causes: HXE_CORNER takes slow or fast and HXE_CHECK setup or hold"
}
set timing_corners [list $corner]
file mkdir $out

# DESIGN AND TIMING
# One corner a session. A routed layout is timed on its extracted parasitics with a built tree; a placed one
# on placement estimates with ideal clocks, as the placement stage times it.
foreach lef $::env(HXE_LEF) {
  read_lef $lef
}
read_def $::env(HXE_DEF)
source flow/corners.tcl
set routed [expr {[info exists ::env(HXE_SPEF)] && $::env(HXE_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
  read_spef -corner $corner $::env(HXE_SPEF)
  read_sdc $::env(HXE_SDC)
  read_spef -corner $corner $::env(HXE_SPEF)
} else {
  set ::clock_tree_built 0
  read_sdc $::env(HXE_SDC)
  estimate_parasitics -placement
}
set path_delay [expr {$check eq "setup" ? "max" : "min"}]

# ENDPOINT SLACKS
set handle [open $out/endpoints.tsv w]
puts $handle "endpoint\tslack_ps"
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni $MACRO_CLOCK_PINS} {
    lappend endpoints $pin
  }
}
foreach pin $endpoints {
  set slack [get_property $pin slack_$path_delay]
  if {$slack eq "" || $slack > 1e20 || $slack < -1e20} {
    continue
  }
  puts $handle "[get_full_name $pin]\t[format %.2f $slack]"
}
close $handle

# WORST PATHS
# One path an endpoint, with every pin's delay and the nets' fanout.
report_checks -path_delay $path_delay -group_path_count $paths -endpoint_path_count 1 -fields {input_pins fanout} \
  -digits 2 -corner $corner > $out/paths.rpt
puts "path causes: $check at $corner, [file size $out/paths.rpt] bytes of paths in $out/paths.rpt"
