source constraints/rtf_top.sdc

# SCAN ENABLE
# The flow leaves scan_en free so that the shift paths get hold repair. It changes only between shift
# and capture, which neither mode times, so its setup paths across the die are not repaired.
set_false_path -setup -from [get_ports scan_en]

# Tile scan inputs reach only SI pins inside the tiles (scripts/scan_inputs.tcl), so their setup matters
# only in shift mode, at 10 ns, and the flow does not repair them at 1 ns; hold is repaired.
set_false_path -setup -to [get_pins u_tile_*/e_scan_in*]
