source flow/settings.tcl
set platform $::env(PLATFORM_DIR)

# LAYOUT
foreach lef $::env(HXE_LEF) {
  read_lef $lef
}
read_def $::env(HXE_DEF)

# EXTRACTION
foreach {layer ohms} $CUT_RESISTANCE {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HXE_SPEF)
