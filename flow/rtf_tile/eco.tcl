# ECO ON THE ROUTED TILE
# The scan outputs are driven straight from the last register of each chain, because the stitching moves
# the port onto it after placement. Each gets a buffer beside its port, and only the changed nets are routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

remove_fillers
global_route -start_incremental

# PORT BUFFERS
set changed {}
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "w_scan_out\[$chain\]"]
  set net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master eco_scan_out_$chain]
  set port_net [odb::dbNet_create $block eco_scan_out_net_$chain]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [expr {[$box xMax] + 1000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  odb::dbWire_destroy [$net getWire]
  lappend changed [$net getName] [$port_net getName]
}
global_connect
detailed_placement
check_placement
global_route -end_incremental
puts "ECO nets: $changed"

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
