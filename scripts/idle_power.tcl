set_thread_count $::env(HXE_THREADS)
set out $::env(HXE_FIGURES)
set minimum_pct $::env(HXE_MIN_ANNOTATED_PCT)

# LIBRARIES AT TT
# The macros' views carry no power of their own.
foreach liberty $::env(HXE_LIBERTY) {
  read_liberty $liberty
}

# LAYOUT, CONSTRAINTS AND PARASITICS
foreach lef $::env(HXE_LEF) {
  read_lef $lef
}
read_def $::env(HXE_DEF)
read_sdc $::env(HXE_SDC)
read_spef $::env(HXE_SPEF)

# ACTIVITY OF THE IDLE WINDOW
sta::redirect_string_begin
read_vcd -scope $::env(HXE_SCOPE) $::env(HXE_VCD)
set read_text [sta::redirect_string_end]
puts -nonewline $read_text
if {![regexp {Annotated (\d+) pin activities} $read_text -> read_pins]} {
  error "idle power: the dump reader reports no annotation"
}
report_activity_annotation

# ANNOTATED SHARE
# A pin counts as annotated only where the power analysis takes its activity from the dump, although the
# reader reports every pin read. The free-running tree takes its activity from the clock's definition, which
# equals the dump's. The macros' outputs and the pins that they drive get none from either (origin unknown),
# and the analysis counts no power on them.
set origins [dict create]
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  incr pins
  dict incr origins [lindex [get_property $pin activity] 2]
}
set annotated [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "idle power: the dump annotates %d of %d pins (%.2f%%)" $annotated $pins $share]
dict for {origin count} $origins {
  puts "idle power: activity from $origin on $count pins"
}
if {$share < $minimum_pct} {
  error [format "idle power: FAIL, the dump annotates %.2f%% of the pins, below %s%%" $share $minimum_pct]
}

# RUNNING CLOCKS
set register_clocks 0
set running_registers 0
foreach pin [all_registers -clock_pins] {
  incr register_clocks
  if {[lindex [get_property $pin activity] 0] > 0} {
    incr running_registers
  }
}
set gates 0
set open_gates 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == output"] {
  incr gates
  if {[lindex [get_property $pin activity] 0] > 0} {
    incr open_gates
  }
}
puts "idle power: $running_registers of $register_clocks register clock pins and $open_gates of $gates clock gates toggle"

# MACRO ENABLES
set enables {}
set macros [dict create]
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  dict incr macros [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ce_in we_in wen_in ren_in}} {
      lappend enables [list [get_full_name $pin] {*}[get_property $pin activity]]
    }
  }
}

# POWER
report_power -digits 6
sta::redirect_string_begin
report_power -digits 9 -format json
set power_json [sta::redirect_string_end]

set handle [open $out w]
puts $handle "figure\tvalue"
puts $handle "pins_read\t$read_pins"
puts $handle "pins\t$pins"
puts $handle "pins_annotated\t$annotated"
puts $handle [format "pins_annotated_pct\t%.2f" $share]
dict for {origin count} $origins {
  puts $handle "pins_origin_$origin\t$count"
}
puts $handle "register_clocks\t$register_clocks"
puts $handle "register_clocks_running\t$running_registers"
puts $handle "clock_gates\t$gates"
puts $handle "clock_gates_open\t$open_gates"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp "\"$group\":\\s*\\{(\[^\}\]*)\\}" $power_json -> fields]} {
    error "idle power: no $group group in the power report"
  }
  foreach kind {internal switching leakage total} {
    if {![regexp "\"$kind\":\\s*(\[-+0-9.eE\]+)" $fields -> watts]} {
      error "idle power: no $kind power of the $group group"
    }
    puts $handle [format "power_%s_%s_mw\t%.6f" [string tolower $group] $kind [expr {$watts * 1e3}]]
  }
}
dict for {master count} $macros {
  puts $handle "macro_count_$master\t$count"
}
foreach enable $enables {
  lassign $enable name density duty origin
  puts $handle "macro_enable\t$name $density $duty $origin"
}
close $handle
puts "idle power: figures in $out"
