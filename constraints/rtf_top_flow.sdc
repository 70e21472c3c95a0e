source constraints/rtf_top.sdc

# SCAN ENABLE
# The flow leaves scan_en free so that the shift paths get hold repair. It changes only between shift
# and capture, which neither mode times, so its setup paths across the die are not repaired.
set_false_path -setup -from [get_ports scan_en]

# Tile scan inputs reach only SI pins inside the tiles (scripts/scan_inputs.tcl), so their setup matters
# only in shift mode, at 10 ns, and the flow does not repair them at 1 ns; hold is repaired.
set_false_path -setup -to [get_pins u_tile_*/e_scan_in*]

# TILE INPUTS
# Release 1.0's tile views carried each input check as one figure, taken at a fast edge, and read the core
# reset input 81 ps earlier than flat timing did (top whole run 3), because the input's first cells inside
# the tile are slower under the edge of the top's long reset net. This flow therefore repairs setup into the
# tiles with 80 ps more uncertainty than sign-off. Release 1.2's views follow the edges at the tile's pins,
# and scripts/model_flat compares them with flat timing at every tile pin (run record Tile timing views
# over the pin edges). The setting stays because release 1.0's layout was built with it.
set_clock_uncertainty -setup 110 [get_pins u_tile_*/clk]
