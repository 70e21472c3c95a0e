# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

set core_period 1000
source constraints/rtf_top.sdc

# Tile scan inputs. Inside each tile e_scan_in[k] reaches, through repeaters, only the SI pin of the first
# flop of chain k, whose SE comes from scan_en, held at 0 above; so no setup path ends behind these pins in
# this mode. scripts/scan_inputs.tcl checks both facts on the tile's final netlist. Hold stays checked.
set_false_path -setup -to [get_pins u_tile_*/e_scan_in*]
