# CLOCK GATES WITH A LATE ENABLE
# A clock gate whose enable misses setup at the slow corner becomes an SLVT ICGx4. Sizing gives the gates of
# wide banks the DC cells, whose latch needs about 110 ps of setup at SS against about 40 ps for an SLVT ICGx4,
# and the load stream's beat gates take their enable from ld_valid through a 480 ps budget at 800 ps.
set gate_cell ICGx4_ASAP7_75t_SL
set swapped {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq $gate_cell} {
    continue
  }
  set enable [get_pins -quiet "[$inst getName]/ENA"]
  if {$enable eq "" || [get_property $enable slack_max] >= 0} {
    continue
  }
  puts [format "eco: %s %s to %s, enable slack %.1f ps" [$inst getName] [[$inst getMaster] getName] $gate_cell \
    [get_property $enable slack_max]]
  replace_cell [$inst getName] $gate_cell
  lappend swapped [$inst getName]
}
puts "eco: [llength $swapped] clock gates with a late enable swapped"
