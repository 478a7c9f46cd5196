set out $::env(HXE_SYNTH_OUT)
set top $::env(HXE_TOP)
set_thread_count $::env(HXE_THREADS)

# LIBRARIES
# Slow corner, LVT, RVT and SLVT cells, then the macros. The first file sets the units (ps, fF).
read_liberty {*}$::env(HXE_LIBERTY)
read_lef {*}$::env(HXE_LEF)

# Fractional-drive cells are barred as in the platform. Scan cells come only from the scan swap, and clock
# gates only from the RTL, which places ICGx1_ASAP7_75t_R. Every flip-flop must have a scan twin (DFFHQNx1-x3
# to SDFHx1-x3), so the Q-output, set-reset and falling-edge flops are barred, and so are latches.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_*
  DFFLQx4_*
  DFFLQN*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
}
unset_dont_use ICGx1_ASAP7_75t_R

# REGISTERS
# Registers keep their RTL names and values, so the register-by-register checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# DESIGN
read_rtl -top $top -parameter NUM_CMUL=$::env(HXE_NUM_CMUL) {*}$::env(HXE_RTL)
read_sdc -read_dir /opt/signoff $::env(HXE_SDC)

# An instantiated clock gate stays, also where its enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# INFERRED CLOCK GATES
# Only where a level asks for them (HXE_GATE_BITS, the fewest bits of one enable that get a gate, and
# HXE_GATE_MAX_BITS, the most behind one gate). Synchronizers and reset synchronizers keep their free-running
# clock, banks behind the RTL's own gates get no second gate, and an enable that is late for the gate keeps
# its multiplexer. Without a bound the gates take six bits at most, so a 32-bit register gets six gates.
if {[info exists ::env(HXE_GATE_BITS)]} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(HXE_GATE_BITS) -max_bits $::env(HXE_GATE_MAX_BITS) \
    -not_behind_gates -except {
    u_core_reset_sync
    u_apb_reset_sync
    u_apb_regs.u_core_reset_to_apb
    u_apb_regs.u_apb_reset_to_core
    u_apb_regs.u_*_sync
  }
}

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
write_register_record $out/registers.tsv

# SUMMARY
# Cells by threshold, from the flat cell report; the macros are counted apart.
set counts [dict create L 0 R 0 SL 0 macro 0]
set areas [dict create L 0.0 R 0.0 SL 0.0 macro 0.0]
set report [open $out/cells.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell] && $cell ne "cells"} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
      dict incr counts $vt $count
      dict set areas $vt [expr {[dict get $areas $vt] + $area}]
    } else {
      dict incr counts macro $count
      dict set areas macro [expr {[dict get $areas macro] + $area}]
    }
  }
}
close $report
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set cell_area [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]
set summary [open $out/summary.txt w]
puts $summary [format "NUM_CMUL %s" $::env(HXE_NUM_CMUL)]
puts $summary [format "cells %d (macros %d)" $cells [dict get $counts macro]]
puts $summary [format "cell area %.1f um2, macro area %.1f um2" $cell_area [dict get $areas macro]]
foreach vt {L R SL} {
  puts $summary [format "%-2s %6d cells %5.1f%%  %8.1f um2" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt]]
}
puts $summary [format "worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
close $summary
