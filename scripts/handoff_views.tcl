read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_TOP)} {
  error "$::env(HANDOFF_DB) holds [$block getName], not $::env(HANDOFF_TOP)"
}

# NETLISTS
# Masters without a signal pin (taps, fillers, decaps) are left out, which gives the netlist that the
# sign-off reads from the same database.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] POWER]
  if {![llength [lsearch -all -inline -not $signals GROUND]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST).pg.v

# ABSTRACT
if {[info exists ::env(HANDOFF_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
}
