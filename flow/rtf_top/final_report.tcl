# GRID LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021). The values are
# the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NOTCH
# The L-shaped die carries an obstruction that OpenROAD reserves for the notch, and the stock report
# stops when it tries to delete it with the routing obstructions (ODB-1111). That one is kept.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_stock
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  odb::dbObstruction_destroy_stock $obstruction
}
