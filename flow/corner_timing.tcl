source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)
set stage $::env(HXE_STAGE)
set timing_corners [list $::env(HXE_CORNER)]

# ONE CORNER ALONE
# Sign-off times each corner in a session of its own. Hold is judged here the same way, on a stage's
# database, with the placement's estimates before routing and an extraction after it.
read_db $out/$stage.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(HXE_SDC)
if {[string match {[0-3]_*} $stage]} {
  estimate_parasitics -placement
} else {
  read_extracted_parasitics $out/${stage}_$::env(HXE_CORNER).spef
}
report_stage "$stage at $::env(HXE_CORNER)"
report_checks -path_delay min -format full_clock_expanded -group_path_count 3
if {$::env(HXE_CORNER) eq "slow"} {
  report_checks -path_delay max -format full_clock_expanded -group_path_count 3
}
