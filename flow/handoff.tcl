source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)
set handoff $::env(HXE_HANDOFF)
set corner $::env(HXE_CORNER)
if {$corner ni {SS FF}} {
  error "handoff: HXE_CORNER must be SS or FF, not '$corner'"
}
set suffix [string tolower $corner]
set session_start [clock seconds]
file mkdir $handoff

# ONE CORNER ALONE
# Each timing view is written in a session that holds only its own corner. With both loaded, the fast
# model takes the slow corner's clock-to-output. The macros have a typical view only, which serves both.
define_corners $suffix
foreach flavour $VT_FLAVOURS {
  foreach {group date} $CELL_LIBRARIES {
    read_liberty $LIB_DIR/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib
  }
}
foreach macro $MACRO_CELLS {
  read_liberty $LIB_DIR/$macro.lib
}
read_db $out/6_final.odb

# CONSTRAINTS FOR THE MODEL
# The functional constraints with their sourced files written out in one file, less set_driving_cell:
# the model writer counts the clock port's driving cell into every arc, and the top level drives the
# block's ports with its own cells. Clocks, port budgets, derates and loads stay.
proc constraint_lines {file keep_drivers} {
  set lines {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
      lappend lines {*}[constraint_lines $included $keep_drivers]
    } elseif {$keep_drivers || ![regexp {^\s*set_driving_cell\M} $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

set model_sdc $handoff/model_$suffix.sdc
set handle [open $model_sdc w]
puts $handle [join [constraint_lines $::env(HXE_SDC) 0] "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc

# PARASITICS
# The platform has one set of extraction rules, so both corners carry the same resistance and
# capacitance. The timer reads the parasitics back from the file that is handed over.
set spef $handoff/${DESIGN_NAME}_$suffix.spef
set start [clock seconds]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "handoff: $spef in [expr {[clock seconds] - $start}] s"

# TIMING MODEL
set start [clock seconds]
set model $handoff/${DESIGN_NAME}_$suffix.lib
write_timing_model -library_name ${DESIGN_NAME}_$suffix -cell_name $DESIGN_NAME $model
puts "handoff: $model in [expr {[clock seconds] - $start}] s"
report_checks -path_delay max -from [get_clocks core_clk] -to [all_outputs] -format full_clock_expanded
report_checks -path_delay min -from [get_clocks core_clk] -to [all_outputs] -format full_clock_expanded

# LAYOUT VIEWS
# They do not depend on the corner, so the slow corner's session writes them.
if {$corner eq "SS"} {
  set start [clock seconds]
  write_abstract_lef $handoff/$DESIGN_NAME.lef
  puts "handoff: $handoff/$DESIGN_NAME.lef in [expr {[clock seconds] - $start}] s"
  # The copies take the time of writing, so that make sees them as new as the other views.
  foreach {from to} [list $out/6_final.v $handoff/$DESIGN_NAME.v $out/6_final.gds $handoff/$DESIGN_NAME.gds] {
    file copy -force $from $to
    file mtime $to [clock seconds]
  }
  set handle [open $handoff/${DESIGN_NAME}_func.sdc w]
  puts $handle [join [constraint_lines $::env(HXE_SDC) 1] "\n"]
  close $handle
}
puts "handoff: $corner session [expr {[clock seconds] - $session_start}] s"
