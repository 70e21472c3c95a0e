read_db $::env(FLAT_DB)
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# PARASITICS
# The flow estimates clock wires on M5, so the clock nets get the same estimate here.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)

# NETLIST
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
