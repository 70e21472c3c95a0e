# TILE BLACK BOX
# The black-boxed tile arrives with its generate loop variables as instance parameters, which the
# netlist reader of OpenROAD rejects on a hardened cell, so they are removed.
setparam -unset column t:rtf_tile
setparam -unset row t:rtf_tile
