source flow/settings.tcl
set platform $::env(PLATFORM_DIR)

# LAYOUT
foreach lef $::env(HXE_LEF) {
  read_lef $lef
}
read_def $::env(HXE_DEF)

# EXTRACTION
# The technology LEF gives the cut layers no resistance, so each takes the via resistance of the platform's
# wire estimates, given there in kilohms.
set rc_file [open $platform/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]]
close $rc_file
if {[llength $vias] == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {round($kilohms * 1e6) / 1000.0}]
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HXE_SPEF)
