source constraints/rtf_top.sdc

# SCAN ENABLE
# The flow leaves scan_en free so that the shift paths get hold repair. It changes only between shift
# and capture, which neither mode times, so its setup paths across the die are not repaired.
set_false_path -setup -from [get_ports scan_en]

# Tile scan inputs reach only SI pins inside the tiles (scripts/scan_inputs.tcl), so their setup matters
# only in shift mode, at 10 ns, and the flow does not repair them at 1 ns; hold is repaired.
set_false_path -setup -to [get_pins u_tile_*/e_scan_in*]

# TILE INPUTS
# The tile's slow view reads the core reset input 81 ps earlier than flat timing does (top whole run 3:
# 86.9 ps of slack against the view, 5.6 ps flat), because the input's delay cells inside the tile are
# slower under the edge that the top's long reset net brings. The flow therefore repairs setup into the
# tiles with 80 ps more uncertainty than sign-off. Every other path into a tile had over 250 ps of slack.
set_clock_uncertainty -setup 110 [get_pins u_tile_*/clk]
