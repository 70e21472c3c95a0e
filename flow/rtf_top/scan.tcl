# SCAN CHAINS
# The tiles' chains are linked in the RTL. The flow stitches the top's own registers: chain 8 on clk and
# chain 9 on ring_clk, each from its west input back to its west output.
source $::env(LIB_FLOW_DIR)/scan.tcl

# The cells that corridors.tcl held through global placement are released for repair and legalisation.
foreach name $::corridor_cells {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}

scan_stitch {
  {clk scan_in[8] scan_out[8]}
  {ring_clk scan_in[9] scan_out[9]}
}
global_connect
estimate_parasitics -placement
