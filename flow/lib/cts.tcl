# CLOCK WIRES
# The tree is estimated on M5, whose resistance is a third of the platform's default clock wire.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Synthesis maps each clock gate to ICGx1 in RVT. Where the block names another gate, each is swapped to
# it before the tree is built, since the gate is a stage of every gated branch.
if {[info exists ::env(CTS_CLOCK_GATE)] && $::env(CTS_CLOCK_GATE) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
  if {$gate_master eq "NULL"} {
    error "clock gate $::env(CTS_CLOCK_GATE) not found"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  utl::info FLW 914 "Swapped $swapped clock gates to $::env(CTS_CLOCK_GATE)."
}
