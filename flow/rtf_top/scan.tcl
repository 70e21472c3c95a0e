# SCAN CHAINS
# The tiles' chains are linked in the RTL. The flow stitches the top's own registers: chain 8 on clk and
# chain 9 on ring_clk, each from its west input back to its west output.
source $::env(LIB_FLOW_DIR)/scan.tcl

# A chain that ends on a register without reset leaves its scan output unknown after reset, so the top's
# chains end on a register with a synchronous active-low reset.
rename scan_can_end scan_can_end_any
proc scan_can_end {inst clock} {
  if {![regexp {\$_SDFF(C?E)?_PN[01]} [$inst getName]]} {
    return 0
  }
  return [scan_can_end_any $inst $clock]
}
scan_stitch {
  {clk scan_in[8] scan_out[8]}
  {ring_clk scan_in[9] scan_out[9]}
}
global_connect
estimate_parasitics -placement
