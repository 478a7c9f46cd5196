source flow/settings.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)
set stage_start [clock seconds]

# DESIGN AND TIMING
read_db $out/4_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(HXE_SDC)
set block [ord::get_db_block]

# PARASITICS
# The routed layout's parasitics from OpenROAD's extractor, which make writes from 4_route.def. The
# router's own extraction read hold at FF up to 4.7 ps better than sign-off's on the same layout, so
# repair here needs the extraction that sign-off runs.
foreach corner $timing_corners {
  read_spef -corner $corner $::env(HXE_ECO_SPEF)
}
report_stage "eco before"

# WHAT IS LEFT TO FIX
# On extracted wires, hold keeps the top level's margin and what sign-off's timer reads worse.
set setup_miss [expr {[worst_slack -max -corner slow] < 0}]
set hold_miss [expr {[worst_slack -min -corner slow] < $HOLD_MARGIN_ECO || [worst_slack -min -corner fast] < $HOLD_MARGIN_ECO}]
if {!$setup_miss && !$hold_miss && [llength $ECO_EDITS] == 0} {
  puts "eco: setup met and hold within its margin at both corners, no edits listed; the routed database is copied through unchanged"
  write_db $out/5_eco.odb
  write_def $out/5_eco.def
  puts "eco: stage [expr {[clock seconds] - $stage_start}] s"
  exit
}

# PLACES AND NETS BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
}

# EDITS AND REPAIR
remove_fillers
global_route -start_incremental
foreach file $ECO_EDITS {
  puts "eco: edits from $file"
  source $file
}
if {$setup_miss} {
  repair_timing -setup -setup_margin $SETUP_MARGIN {*}$SETUP_REPAIR_OPTIONS
}
if {$hold_miss} {
  repair_hold $HOLD_MARGIN_ECO
}

# Only new and resized cells move: every other placed cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
# Nets of new, moved or resized cells, and nets that gained or lost pins, lose their wires; the
# incremental global route gives them guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# ANTENNAS, FILL AND DETAILED ROUTING
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}
filler_placement $FILL_CELLS
global_connect
check_placement
set start [clock seconds]
detailed_route -output_drc $out/5_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
puts "eco: detailed routing [expr {[clock seconds] - $start}] s"
global_connect
set antenna_violations [check_antennas]
detailed_route -check_only -output_drc $out/5_eco_drc.rpt
puts "eco: [count_markers $out/5_eco_drc.rpt] router violations, $antenna_violations antenna violations"

# The router's patches are written before extraction, which drops them.
write_db $out/5_eco.odb
write_def $out/5_eco.def

# FIGURES
read_extracted_parasitics $out/5_eco_own.spef
report_stage eco
puts "eco: stage [expr {[clock seconds] - $stage_start}] s"
