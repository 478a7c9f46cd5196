source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)
set stage [expr {[info exists ::env(HXE_STAGE)] ? $::env(HXE_STAGE) : "6_final"}]
set handoff $::env(HXE_HANDOFF)
set corner $::env(HXE_CORNER)
set step $::env(HXE_STEP)
if {$corner ni {SS FF}} {
  error "handoff: HXE_CORNER must be SS or FF, not '$corner'"
}
if {$step ni {parasitics model}} {
  error "handoff: HXE_STEP must be parasitics or model, not '$step'"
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
read_db $out/$stage.odb
set spef $handoff/${DESIGN_NAME}_$suffix.spef

# PARASITICS AND LAYOUT VIEWS
# The platform has one set of extraction rules, so both corners carry the same resistance and
# capacitance. The layout views do not depend on the corner, so the slow corner's session writes them.
if {$step eq "parasitics"} {
  set start [clock seconds]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "handoff: $spef in [expr {[clock seconds] - $start}] s"
  if {$corner eq "SS"} {
    set start [clock seconds]
    write_abstract_lef $handoff/$DESIGN_NAME.lef
    puts "handoff: $handoff/$DESIGN_NAME.lef in [expr {[clock seconds] - $start}] s"
    # The copies take the time of writing, so that make sees them as new as the other views.
    foreach {from to} [list $out/$stage.v $handoff/$DESIGN_NAME.v $out/$stage.gds $handoff/$DESIGN_NAME.gds] {
      file copy -force $from $to
      file mtime $to [clock seconds]
    }
  }
}

# TIMING MODEL
# Written from the functional hand-off constraints less set_driving_cell: the model writer counts the
# clock port's driving cell into every arc, and the top level drives the block's ports with its own
# cells. Clocks, port budgets, derates, loads and exceptions stay.
if {$step eq "model"} {
  set model_sdc $handoff/model_$suffix.sdc
  set source [open $handoff/${DESIGN_NAME}_func.sdc]
  set target [open $model_sdc w]
  set command ""
  foreach line [split [read $source] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {![regexp {^\s*set_driving_cell\M} $command]} {
        puts -nonewline $target $command
      }
      set command ""
    }
  }
  close $source
  close $target
  read_sdc $model_sdc
  read_spef $spef

  set start [clock seconds]
  set model $handoff/${DESIGN_NAME}_$suffix.lib
  write_timing_model -library_name ${DESIGN_NAME}_$suffix -cell_name $DESIGN_NAME $model
  puts "handoff: $model in [expr {[clock seconds] - $start}] s"
  report_checks -path_delay max -from [get_clocks core_clk] -to [all_outputs] -format full_clock_expanded
  report_checks -path_delay min -from [get_clocks core_clk] -to [all_outputs] -format full_clock_expanded
}
puts "handoff: $corner $step session [expr {[clock seconds] - $session_start}] s"
