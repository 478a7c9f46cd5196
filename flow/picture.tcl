source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set def [expr {[info exists ::env(HXE_PICTURE_DEF)] ? $::env(HXE_PICTURE_DEF) : "$::env(HXE_OUT)/2_place.def"}]
set png [expr {[info exists ::env(HXE_PICTURE_PNG)] ? $::env(HXE_PICTURE_PNG) : "runs/layout.png"}]
set resolution [expr {[info exists ::env(HXE_PICTURE_RESOLUTION)] ? $::env(HXE_PICTURE_RESOLUTION) : 0.25}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $VT_FLAVOURS {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $MACRO_CELLS {
  read_lef $platform/lef/$macro.lef
}
read_def $def

# Cells, macros and pins, without the supply and signal wires.
set options {}
foreach {control value} {
  "Nets/Signal" false
  "Nets/Clock" false
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Instances/names" false
  "Tracks/Pref" false
  "Tracks/Non Pref" false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $resolution {*}$options $png
