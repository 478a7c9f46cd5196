source flow/settings.tcl
source flow/scan.tcl
set_thread_count $::env(HXE_THREADS)
set platform $::env(PLATFORM_DIR)
set out $::env(HXE_OUT)
file mkdir $out
set stage_start [clock seconds]

# DESIGN AND TIMING
read_db $::env(HXE_START)/6_final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(HXE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS BY RTL NAME
# Synthesis appends the flop type to a register's name, and the database escapes its brackets.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$_[A-Z_]+$} [string map {\\ {}} [$inst getName]] {} register
    dict lappend flops $register $inst
  }
}

proc register_flop {register} {
  global flops
  if {![dict exists $flops $register] || [llength [dict get $flops $register]] != 1} {
    error "eco1: no single flop for register $register"
  }
  return [lindex [dict get $flops $register] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {first second} {
  global dbu
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}

# LOGIC OF A NET
# A net's value comes from the Liberty functions of its driving gates, back to the given source nets. A
# register, a port or a macro in the cone rules the net out.
proc gate_function {master pin} {
  global gate_functions
  set key [$master getName]/$pin
  if {![info exists gate_functions($key)]} {
    set function [get_property [lindex [get_lib_pins */$key] 0] function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$inputs(&)} function
    set gate_functions($key) [string map {+ || * &&} $function]
  }
  return $gate_functions($key)
}

proc net_value {net known_name depth} {
  upvar 1 $known_name known
  set name [$net getName]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    error "$name is outside the cone"
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set inputs([[$iterm getMTerm] getName]) [net_value [$iterm getNet] known [expr {$depth - 1}]]
    }
  }
  set value [expr [gate_function [$inst getMaster] [[$driver getMTerm] getName]]]
  dict set known $name $value
  return $value
}

# The first net within the depth after the start net that equals the wanted expression of the sources, in
# which $bit(i) stands for source i.
proc net_with_function {what start sources wanted depth} {
  set candidates {}
  set frontier [list $start]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
          continue
        }
        foreach output [$inst getITerms] {
          set candidate [$output getNet]
          if {[$output isOutputSignal] && $candidate ne "NULL" && $candidate ni $candidates} {
            lappend candidates $candidate
            lappend next $candidate
          }
        }
      }
    }
    set frontier $next
  }
  set count [llength $sources]
  foreach candidate $candidates {
    set match 1
    for {set word 0} {$match && $word < (1 << $count)} {incr word} {
      set known [dict create]
      for {set index 0} {$index < $count} {incr index} {
        set bit($index) [expr {($word >> $index) & 1}]
        dict set known [[lindex $sources $index] getName] $bit($index)
      }
      set match [expr {![catch {net_value $candidate known 12} value] && $value == [expr $wanted]}]
    }
    if {$match} {
      puts "eco1: $what is net [$candidate getName]"
      return $candidate
    }
  }
  error "eco1: no net computes $what"
}

# NETS OF THE FROZEN NETLIST
# Every flop has QN only, so each register below is read inverted.
set address_flops {}
set address_low {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_flops [register_flop "u_link_load.load_addr\[$bit\]"]
  lappend address_low [pin_net [lindex $address_flops end] QN]
}

# The address incrementer already has the carry into bit 7, ~&load_addr[6:0], so the compare with 255 takes
# one NOR with bit 7 instead of a tree of seven gates over the eight address nets.
set address_carry [net_with_function "~&load_addr\[6:0\]" [lindex $address_low 6] [lrange $address_low 0 6] \
  {$bit(0) || $bit(1) || $bit(2) || $bit(3) || $bit(4) || $bit(5) || $bit(6)} 4]
set address_top_low [lindex $address_low 7]

# The link store's load write is the link-data macro's write enable. It is taken ahead of the buffer that
# drives the long route to both link-store macros, so that route keeps its wires and the macros' pin timing.
set link_data {}
foreach inst [$block getInsts] {
  if {[string match u_link_fetch.u_link_store_data.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend link_data $inst
  }
}
if {[llength $link_data] != 1} {
  error "eco1: [llength $link_data] link-data macros"
}
set load_write [pin_net [lindex $link_data 0] we_in]
while {[set driver [$load_write getFirstOutput]] ne "NULL"
       && [gate_function [[$driver getInst] getMaster] [[$driver getMTerm] getName]] eq {$inputs(A)}} {
  set load_write [pin_net [$driver getInst] A]
}
puts "eco1: the load write is net [$load_write getName]"

# The load unit's synchronous clear, ~rst_n | load_restart, exists in its counters' logic.
set restart_low [pin_net [register_flop u_apb_regs.load_restart] QN]
set reset_low [pin_net [register_flop u_core_reset_sync.rst_out_n] QN]
set load_clear [net_with_function "the load clear" $restart_low [list $restart_low $reset_low] \
  {$bit(1) || !$bit(0)} 3]

# STATUS is core_read_code[4:3] == 0, and the read multiplexer already decodes its complement.
set code_3_low [pin_net [register_flop "u_apb_regs.core_read_code\[3\]"] QN]
set code_4_low [pin_net [register_flop "u_apb_regs.core_read_code\[4\]"] QN]
set status_code_n [net_with_function "core_read_code\[4\] | core_read_code\[3\]" $code_3_low \
  [list $code_3_low $code_4_low] {!$bit(0) || !$bit(1)} 3]

# Bit 3 of the frozen read is 0 for STATUS, so the new bit is the old one or the flag.
set read_flop [register_flop "u_apb_regs.read_data\[3\]"]
set read_old [pin_net $read_flop D]

# SPARE CLUSTERS
set handle [open $::env(HXE_SPARES)]
gets $handle
set spares [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] cluster kind clock instance cell
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "eco1: spare $instance of the record is not in the database as $cell"
  }
  dict lappend spares $cluster [list $inst $clock]
}
close $handle

proc cluster_tie {cluster} {
  global spares
  foreach member [dict get $spares $cluster] {
    set inst [lindex $member 0]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return [pin_net $inst L]
    }
  }
  error "eco1: cluster $cluster has no tie cell"
}

proc nets_centre {nets} {
  set points [lmap net $nets {centre [[$net getFirstOutput] getInst]}]
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# Nearest cluster, with a spare flop of the clock if one is given
proc nearest_cluster {point clock} {
  global spares
  set best {}
  dict for {cluster members} $spares {
    foreach member $members {
      lassign $member inst member_clock
      if {$clock ne "" && (![string match SDF* [[$inst getMaster] getName]] || $member_clock ne $clock)} {
        continue
      }
      set distance [distance_um [centre $inst] $point]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $cluster $distance]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no spare cluster with a $clock flop"
  }
  return [lindex $best 0]
}

# A spare is free while its data inputs sit on its cluster's tie net. Taking it lifts the dont_touch that
# placement set on it and on the tie net.
set taken {}
set roles [dict create]
proc take_spare {cluster master_pattern role} {
  global spares taken roles
  set tie [cluster_tie $cluster]
  foreach member [dict get $spares $cluster] {
    set inst [lindex $member 0]
    if {$inst in $taken || ![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne $tie} {
        set free 0
      }
    }
    if {$free} {
      lappend taken $inst
      dict set roles [$inst getName] [list $cluster $role]
      $inst setDoNotTouch 0
      $tie setDoNotTouch 0
      return $inst
    }
  }
  error "eco1: cluster $cluster has no free $master_pattern"
}

# The flag's flop takes the load unit's clock in the cluster nearest the nets that set and clear it. The read
# gates stand in the cluster nearest the read multiplexer, beside the code registers, so that the long routes to
# the flag and to read_data[3] delay the flag's path into read_data[3], whose gated clock arrives late.
set load_clock [scan_clock_root [[lindex $address_flops 0] findITerm CLK]]
set flag_cluster [nearest_cluster [nets_centre [list $address_carry $address_top_low $load_write $load_clear]] \
  $load_clock]
set read_cluster [nearest_cluster [nets_centre [list $read_old $status_code_n]] ""]
set flag_flop [take_spare $flag_cluster SDF* "load_complete register, QN = ~load_complete"]
set flag_low [pin_net $flag_flop QN]
set address_gate [take_spare $flag_cluster NOR2* "load_addr == 255"]
set set_gate [take_spare $flag_cluster NAND2* "~(load write & load_addr == 255)"]
set flag_gate [take_spare $flag_cluster AOI21* "load_complete next state"]
set read_inverter [take_spare $read_cluster INVx* "inverse of the frozen read_data\[3\] next state"]
set read_gate [take_spare $read_cluster OAI21* "read_data\[3\] next state with STATUS\[3\]"]

# TIMING BEFORE THE EDIT
# Placement parasitics, both corners in one session, through the old nets that the edit loads.
proc worst_slack {net min_max corner} {
  set ends [find_timing_paths -through [get_nets [$net getName]] -path_delay $min_max -corner $corner]
  if {[llength $ends] == 0} {
    return unconstrained
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc slack_row {net} {
  return [list [worst_slack $net max slow] [worst_slack $net min slow] [worst_slack $net min fast]]
}

estimate_parasitics -placement
set slack_before [dict create]
foreach net [list $address_carry $address_top_low $load_write $load_clear $status_code_n $read_old $flag_low] {
  dict set slack_before [$net getName] [slack_row $net]
}

# REWIRING
set changed [dict create]
proc new_net {name} {
  global block changed
  set net [odb::dbNet_create $block $name]
  dict set changed $name $net
  return $net
}

proc rewire {inst args} {
  global changed
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set changed [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] $net
  }
}

# LOAD COMPLETE FLAG
# D = ~clear & (flag | write & address == 255), as AOI21(~flag, ~set, clear). The flop keeps its clock, scan
# enable and place in its chain, and its QN still feeds the next flop's scan input.
set address_last [new_net eco1_load_address_last]
set last_write_n [new_net eco1_load_last_write_n]
set flag_next [new_net eco1_load_complete_next]
rewire $address_gate A $address_carry B $address_top_low Y $address_last
rewire $set_gate A $address_last B $load_write Y $last_write_n
rewire $flag_gate A1 $flag_low A2 $last_write_n B $load_clear Y $flag_next
rewire $flag_flop D $flag_next

# STATUS READ
# read_data[3] D = old | ~status_code_n & flag, as OAI21(~flag, status_code_n, ~old).
set read_old_n [new_net eco1_read_bit3_old_n]
set read_next [new_net eco1_read_bit3_next]
rewire $read_inverter A $read_old Y $read_old_n
rewire $read_gate A1 $flag_low A2 $status_code_n B $read_old_n Y $read_next
rewire $read_flop D $read_next

# The tie nets stay held for the spares that are left.
foreach cluster [lsort -unique [list $flag_cluster $read_cluster]] {
  [cluster_tie $cluster] setDoNotTouch 1
}

# WIRES OF THE CHANGED NETS
# Their wires and guides go, so that the route stage routes exactly these nets.
set nets_file [open $out/eco1_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  puts $nets_file $name
}
close $nets_file
puts "eco1: [dict size $changed] changed nets, [llength $taken] spares taken from clusters $flag_cluster and $read_cluster"

# SPARE RECORD
# Distances are Manhattan, centre to centre. The flag's flop is measured to the nearest load-unit register, its
# gates to the flop and the read gates to read_data[3].
set load_registers {}
dict for {register insts} $flops {
  if {[string match u_link_load.* $register]} {
    lappend load_registers {*}$insts
  }
}
set record [open $out/eco1_spares.tsv w]
puts $record [join {instance cell cluster role pins distance_um} "\t"]
foreach inst $taken {
  lassign [dict get $roles [$inst getName]] cluster role
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins "[[$iterm getMTerm] getName]=[[pin_net $inst [[$iterm getMTerm] getName]] getName]"
    }
  }
  if {$inst eq $flag_flop} {
    set distance [tcl::mathfunc::min {*}[lmap register $load_registers {distance_um [centre $inst] [centre $register]}]]
  } elseif {$cluster eq $flag_cluster} {
    set distance [distance_um [centre $inst] [centre $flag_flop]]
  } else {
    set distance [distance_um [centre $inst] [centre $read_flop]]
  }
  puts $record [join [list [$inst getName] [[$inst getMaster] getName] $cluster $role [join $pins " "] \
    [format %.2f $distance]] "\t"]
}
close $record

write_db $out/eco1_edit.odb
write_def $out/eco1_edit.def

# TIMING AFTER THE EDIT
# Every path through a changed signal net must keep setup at SS and the ECO's hold margin at both corners, or
# the stage stops before anything is routed.
estimate_parasitics -placement
puts "eco1: worst slack through each changed net on placement parasitics (ps), setup margin $SETUP_MARGIN ps,\
  hold margin $HOLD_MARGIN_ECO ps"
puts [format "%-26s %9s %9s %9s   %s" net "setup SS" "hold SS" "hold FF" "before the edit"]
set shortfalls {}
dict for {name net} $changed {
  if {[string match spare_*_low $name]} {
    continue
  }
  lassign [slack_row $net] setup hold_slow hold_fast
  set before [expr {[dict exists $slack_before $name] ? [join [dict get $slack_before $name] " / "] : "new"}]
  puts [format "%-26s %9s %9s %9s   %s" $name $setup $hold_slow $hold_fast $before]
  if {"unconstrained" in [list $setup $hold_slow $hold_fast] || $setup < $SETUP_MARGIN
      || min($hold_slow, $hold_fast) < $HOLD_MARGIN_ECO} {
    lappend shortfalls $name
  }
}
if {[llength $shortfalls] > 0} {
  error "eco1: the estimate misses a margin or times nothing through [join $shortfalls {, }]"
}
puts "eco1: stage [expr {[clock seconds] - $stage_start}] s"
