proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {$net != "NULL"} {
    $iterm connect $net
  }
}

proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# The only driver of a net, or NULL.
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# FLOP SWAP
# Plain flops become mux-scan flops of the same edge, drive and threshold voltage. SDFH
# has only QN, which is !D with SE low as DFFHQN's QN is, so D and QN keep their nets.
# In shift QN is !SI, so a chain inverts at every flop.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net $block scan_en]
  set swapped 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
      if {[regexp {^DFF} $master_name]} {
        lappend unknown "[$inst getName] ($master_name)"
      }
      continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master == "NULL"} {
      error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set data [scan_pin_net $inst D]
    set clock [scan_pin_net $inst CLK]
    set output [scan_pin_net $inst QN]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    scan_connect $flop D $data
    scan_connect $flop CLK $clock
    scan_connect $flop QN $output
    scan_connect $flop SE $scan_enable
    incr swapped
  }
  if {[llength $unknown] > 0} {
    error "flops without a scan twin: [lrange $unknown 0 9]"
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# TEST ENABLE OF INFERRED GATES
# Synthesis ties the test enable of the gates that it infers low. Each such gate takes the scan enable, so
# that its bank shifts; the RTL's own gates have it already.
proc scan_gate_test_enable {} {
  set block [ord::get_db_block]
  set scan_enable [scan_port_net $block scan_en]
  set connected 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set net [scan_pin_net $inst SE]
    if {$net eq $scan_enable} {
      continue
    }
    set driver [expr {$net == "NULL" ? "NULL" : [scan_net_driver $net]}]
    if {$net != "NULL" && ($driver == "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]])} {
      error "clock gate [$inst getName] has its test enable on [$net getName], neither tied low nor the scan enable"
    }
    if {$net != "NULL"} {
      [$inst findITerm SE] disconnect
    }
    scan_connect $inst SE $scan_enable
    incr connected
  }
  puts "scan: $connected clock gates take the scan enable"
  return $connected
}

# STITCHING
# The clock port that reaches a clock pin through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One chain that leaves the north edge on the west half of its strip and comes back on the
# east half, so both of its ports sit on the north edge above it.
proc scan_order_strip {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  set chain {}
  foreach item [concat $down $up] {
    lappend chain [lindex $item 0]
  }
  return $chain
}

# No chain ends on the first flop of a synchroniser: such a flop moves to the chain's start.
proc scan_fix_chain_end {chain pattern} {
  set moved 0
  while {[regexp $pattern [[lindex $chain end] getName]] && $moved < [llength $chain]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    incr moved
  }
  if {$moved == [llength $chain]} {
    error "scan chain holds synchroniser flops only"
  }
  return $chain
}

proc scan_output_net {block flop index} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_link_$index"]
    $iterm connect $net
  }
  return $net
}

# The scan output port was tied low; its driver now takes the chain's last flop.
proc scan_drive_port {block port_name net} {
  set port_net [scan_port_net $block $port_name]
  set driver [scan_net_driver $port_net]
  if {$driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
    return
  }
  if {$driver != "NULL"} {
    $driver disconnect
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  # Brackets in an instance name come out unescaped in the parasitics, where they no longer match.
  set buffer [odb::dbInst_create $block $master "[string map {\[ _ \] {}} $port_name]_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

proc scan_remove_idle_ties {block} {
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    set net [$output getNet]
    if {$net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net != "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Within a frame or a given north edge the scan ports keep their places.
proc scan_move_port {block name x layer} {
  if {$::FRAME ne "" || $::NORTH_PINS ne ""} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  place_pin -pin_name $name -layer $layer -location "[expr {double($x) / $dbu}] [expr {double([$die yMax]) / $dbu}]" \
    -force_to_die_boundary
}

proc scan_stitch {core_chains apb_chains sync_pattern} {
  set block [ord::get_db_block]
  set core {}
  set apb {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    lassign [scan_centre $inst] x y
    switch $root {
      core_clk {lappend core [list $inst $x $y]}
      apb_clk {lappend apb [list $inst $x $y]}
      default {error "scan flop [$inst getName] is clocked from '$root'"}
    }
  }

  # Strips of equal flop count, west to east.
  set chains {}
  set core [lsort -integer -index 1 $core]
  set count [llength $core]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [scan_order_strip [lrange $core $first $last]]
  }
  if {$apb_chains != 1} {
    error "one chain on apb_clk is supported"
  }
  lappend chains [scan_order_strip $apb]

  set index 0
  set link 0
  foreach chain $chains {
    set chain [scan_fix_chain_end $chain $sync_pattern]
    set net [scan_port_net $block "scan_in\[$index\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [scan_output_net $block $flop $link]
      incr link
    }
    scan_drive_port $block "scan_out\[$index\]" $net
    scan_move_port $block "scan_in\[$index\]" [lindex [scan_centre [lindex $chain 0]] 0] M7
    scan_move_port $block "scan_out\[$index\]" [lindex [scan_centre [lindex $chain end]] 0] M7
    puts "scan: chain $index, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
  }
  scan_remove_idle_ties $block
}

# SCAN ENABLE TREE
# Splits items {iterm x y} across their wider extent into groups of at most the fan-out, each near full.
proc scan_cluster {items fanout} {
  set count [expr {([llength $items] + $fanout - 1) / $fanout}]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]

  # Cut where the share of loads matches the share of clusters, so that every cluster is near full.
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [scan_cluster [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [scan_cluster [lrange $sorted $cut end] $fanout]]
}

proc scan_enable_tree {fanout upper_fanout buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set root [scan_port_net $block scan_en]

  # Loads through any buffers or inverter pairs that repair put in, which are taken out.
  set items {}
  set buffers {}
  set nets [list $root 0]
  while {[llength $nets] > 0} {
    lassign $nets net parity
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master_name kind]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
        lappend buffers $inst
        continue
      }
      if {$parity} {
        error "scan enable reaches [$inst getName] inverted"
      }
      lassign [scan_centre $inst] x y
      lappend items [list $iterm $x $y]
    }
  }
  foreach item $items {
    [lindex $item 0] disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set level 0
  set loads [llength $items]
  set limit $fanout
  while {[llength $items] > $limit} {
    set next {}
    set group 0
    foreach cluster [scan_cluster $items $limit] {
      set name "scan_enable_${level}_$group"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach item $cluster {
        [lindex $item 0] connect $net
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr group
    }
    puts "scan: enable tree level $level, $group buffers"
    set items $next
    set limit $upper_fanout
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $root
  }
  puts "scan: enable tree of $level levels over $loads loads"
}

# RESTITCHING ALONG THE CLOCK TREE
# Chains stitched by location link flops on different leaf buffers, whose clock paths part near the root,
# so every link carries the derate of two whole clock paths and needs a hold buffer. Once the tree is built,
# each domain's flops are taken in the tree's depth-first order, which puts neighbours on one leaf buffer or
# on two leaves of one parent, and cut into chains of equal length.
proc scan_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Buffers and inverters whose loads are all scan inputs, scan output ports or other such cells.
proc scan_only_repeaters {block} {
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if {[scan_is_repeater $inst]} {
      set output [scan_output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $candidates {
      set net [[scan_output_iterm $inst] getNet]
      set loads 0
      set scan_only 1
      foreach bterm [$net getBTerms] {
        incr loads
        if {![string match {scan_out*} [$bterm getName]]} {
          set scan_only 0
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {!($pin eq "SI" && [regexp {^SDF} [[$load getMaster] getName]]) && ![dict exists $candidates [$load getName]]} {
          set scan_only 0
        }
      }
      if {!$scan_only || $loads == 0} {
        dict unset candidates $name
        set changed 1
      }
    }
  }
  return [dict values $candidates]
}

proc scan_distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Depth-first walk of a clock net: scan flops on the net, then the subtrees of its buffers and clock
# gates, each time the nearest of what is left, so that a chain's links stay short. Returns the flops
# in order and the position where the walk ended.
proc scan_tree_order {net x y} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    lassign [scan_centre $inst] item_x item_y
    if {[regexp {^SDF} $master] && $pin eq "CLK"} {
      lappend items [list flop $inst $item_x $item_y]
    } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set output [scan_output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend items [list subtree [$output getNet] $item_x $item_y]
      }
    }
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $items {
      set distance [scan_distance $x $y [lindex $item 2] [lindex $item 3]]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
    } else {
      lassign [scan_tree_order $object $x $y] below x y
      lappend order {*}$below
    }
  }
  return [list $order $x $y]
}

proc scan_port_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Where the scan ports keep given places, each chain is matched to the port pair nearest its two ends, and
# turned round where that brings its ends closer: the cheapest pairing of chain, ports and direction first,
# then the next among those left. The chain on apb_clk keeps its ports and may only turn round.
proc scan_match_ports {block chains core_chains} {
  set costs {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set first_x [lindex [scan_centre [lindex $flops 0]] 0]
    set last_x [lindex [scan_centre [lindex $flops end]] 0]
    set ports $chain
    if {$chain < $core_chains} {
      set ports {}
      for {set index 0} {$index < $core_chains} {incr index} {
        lappend ports $index
      }
    }
    foreach index $ports {
      set in_x [scan_port_x $block "scan_in\[$index\]"]
      set out_x [scan_port_x $block "scan_out\[$index\]"]
      lappend costs [list [expr {abs($first_x - $in_x) + abs($last_x - $out_x)}] $chain $index 0]
      lappend costs [list [expr {abs($last_x - $in_x) + abs($first_x - $out_x)}] $chain $index 1]
    }
  }
  set matched [lrepeat [llength $chains] {}]
  set taken_chain {}
  set taken_port {}
  set total 0
  foreach cost [lsort -integer -index 0 $costs] {
    lassign $cost distance chain index reversed
    if {[dict exists $taken_chain $chain] || [dict exists $taken_port $index]} {
      continue
    }
    dict set taken_chain $chain 1
    dict set taken_port $index 1
    set flops [lindex $chains $chain]
    lset matched $index [expr {$reversed ? [lreverse $flops] : $flops}]
    incr total $distance
  }
  puts [format "scan: chains matched to their given ports, %.1f um from chain ends to ports in all" \
    [expr {double($total) / [$block getDbUnitsPerMicron]}]]
  return $matched
}

proc scan_tied_data {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [scan_net_driver $net]
  return [expr {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]}]
}

# The kit's setup checks on SI depend on D. The functional timing model keeps the worst of them, while the
# block's own shift timing of a flop whose D is tied takes only that value's, 5 to 7 ps apart; so a chain that
# starts at a given port starts on its first flop with a live D.
proc scan_live_start {chain} {
  for {set index 0} {$index < [llength $chain]} {incr index} {
    if {![scan_tied_data [lindex $chain $index]]} {
      return [concat [list [lindex $chain $index]] [lreplace $chain $index $index]]
    }
  }
  return $chain
}

proc scan_restitch_by_tree {core_chains apb_chains sync_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$apb_chains != 1} {
    error "one chain on apb_clk is supported"
  }

  # Old links, with the repeaters that repair put on them, and the scan port buffers
  set removed 0
  foreach inst [scan_only_repeaters $block] {
    set net [[scan_output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    incr flops
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan: $flops scan inputs and $removed scan-only repeaters taken off"

  # Flops in the order of each tree
  set chains {}
  foreach {clock count} [list core_clk $core_chains apb_clk $apb_chains] {
    set root [[$block findBTerm $clock] getNet]
    set order [lindex [scan_tree_order $root [expr {[$die xMax] / 2}] [$die yMax]] 0]
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      lappend chains [lrange $order $first $last]
    }
    puts "scan: $total flops in the order of the $clock tree"
  }
  set listed [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
  if {$listed != $flops} {
    error "scan: the clock trees reach $listed of $flops scan flops"
  }
  if {$::NORTH_PINS ne ""} {
    set chains [scan_match_ports $block $chains $core_chains]
  }

  # New links, a buffer at each scan port
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set top [expr {[$die yMax] - round(6 * $dbu)}]
  set index 0
  set link 0
  foreach chain $chains {
    if {$::NORTH_PINS ne ""} {
      set chain [scan_live_start $chain]
    }
    set chain [scan_fix_chain_end $chain $sync_pattern]
    set first_x [lindex [scan_centre [lindex $chain 0]] 0]
    set last_x [lindex [scan_centre [lindex $chain end]] 0]
    scan_move_port $block "scan_in\[$index\]" $first_x M7
    scan_move_port $block "scan_out\[$index\]" $last_x M7
    # At given ports the buffers stand under the ports, so that a port sees one buffer and no long wire.
    if {$::NORTH_PINS ne ""} {
      set first_x [scan_port_x $block "scan_in\[$index\]"]
      set last_x [scan_port_x $block "scan_out\[$index\]"]
    }

    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${index}_buffer"]
    [$buffer findITerm A] connect [scan_port_net $block "scan_in\[$index\]"]
    set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $first_x $top
    $buffer setPlacementStatus PLACED

    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [scan_output_net $block $flop "tree_$link"]
      incr link
    }
    scan_drive_port $block "scan_out\[$index\]" $net
    set driver [scan_net_driver [scan_port_net $block "scan_out\[$index\]"]]
    [$driver getInst] setLocation $last_x $top
    [$driver getInst] setPlacementStatus PLACED
    puts "scan: chain $index, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
  }
}
