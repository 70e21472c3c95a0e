# SCAN CHAINS
# Three chains on clk and one on ring_clk, each from its east input to its west output.
source $::env(LIB_FLOW_DIR)/scan.tcl
scan_stitch {
  {clk e_scan_in[0] w_scan_out[0]}
  {clk e_scan_in[1] w_scan_out[1]}
  {clk e_scan_in[2] w_scan_out[2]}
  {ring_clk e_scan_in[3] w_scan_out[3]}
}
global_connect
estimate_parasitics -placement
