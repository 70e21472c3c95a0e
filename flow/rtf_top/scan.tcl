# SCAN CHAINS
# The tiles' chains are linked in the RTL. The flow stitches the top's own registers: chain 8 on clk and
# chain 9 on ring_clk, each from its west input back to its west output.
source $::env(LIB_FLOW_DIR)/scan.tcl

# The cells that corridors.tcl held through global placement are released for repair and legalisation,
# and its margin blockages are removed.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  foreach margin $::margin_regions {
    if {[lmap value $margin {format %.3f $value}] eq [lmap value $region {format %.3f $value}]} {
      odb::dbBlockage_destroy $blockage
      incr removed
      break
    }
  }
}
if {$removed != [llength $::margin_regions]} {
  error "removed $removed margin blockages of [llength $::margin_regions]"
}
foreach name $::corridor_cells {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}

scan_stitch {
  {clk scan_in[8] scan_out[8]}
  {ring_clk scan_in[9] scan_out[9]}
}

# Port buffering ran before the stitching, so a scan input that feeds only its chain's first register has
# no buffer yet. It gets one beside its port, as the scan outputs do.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {![string match scan_in* $name] || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm SI] ne [lindex $loads 0]} {
    continue
  }
  set suffix [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] "scan_in_buffer_$suffix"]
  set chain_net [odb::dbNet_create $block "scan_in_net_$suffix"]
  [lindex $loads 0] connect $chain_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 919 "Scan input $name buffered."
}
global_connect
estimate_parasitics -placement
