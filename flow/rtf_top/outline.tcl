# OUTLINE
# The L is sized here from the tile abstract and the synthesized netlist, so it follows the tile outline
# and the top's area without retyping. macros.tcl rounds the array to the same tracks.
set db [ord::get_db]
set tile [$db findMaster rtf_tile]
set sram [$db findMaster fakeram7_256x32]
set dbu [$db getDbuPerMicron]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

set site 0.054
set row 0.270
set core_left [expr {19 * $site}]
set core_bottom [expr {4 * $row}]
set margin $::env(ARRAY_MARGIN)
set channel $::env(TILE_CHANNEL)

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Tile array and margins
set pitch_x [round_up [expr {$tile_width + $channel}] 0.048]
set pitch_y [round_up [expr {$tile_height + $channel}] 0.192]
set array_left [round_up [expr {$core_left + $margin}] 0.048]
set array_bottom [round_up [expr {$core_bottom + $margin}] 0.192]
set array_right [expr {$array_left + 3 * $pitch_x + $tile_width}]
set array_top [expr {$array_bottom + $pitch_y + $tile_height}]
set core_right [expr {$core_left + [round_up [expr {$array_right + $margin - $core_left}] $site]}]
set strip_top [expr {$core_bottom + [round_up [expr {$array_top + $::env(STRIP_HEIGHT) - $core_bottom}] $row]}]

# Leg
# Top cells plus SRAMs fill the leg to LEG_UTILIZATION. The synthesized area is scaled by the growth
# measured from synthesis to placement (scan flops, repair and taps).
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getName] eq "fakeram7_256x32"} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set leg_area [expr {($cell_area * $::env(TOP_CELL_GROWTH) + $sram_area) / ($::env(LEG_UTILIZATION) / 100.0)}]
set leg_height [round_up [expr {$sram_height + $::env(SWITCH_HEIGHT)}] $row]
set leg_width [round_up [expr {$leg_area / $leg_height}] $site]
set leg_right [expr {$core_left + $leg_width}]
set core_top [expr {$strip_top + $leg_height}]
if {$leg_right > $core_right - 20.0} {
  error [format "a leg of %.1f um2 leaves no notch" $leg_area]
}

# The die keeps the core's ring of 19 sites and 4 rows all round, the leg's east edge included.
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]
set notch_left [expr {$leg_right + $core_left}]
set notch_bottom [expr {$strip_top + $core_bottom}]
set ::env(DIE_AREA) [format "0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f" \
  $die_right $die_right $notch_bottom $notch_left $notch_bottom $notch_left $die_top $die_top]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
  $core_left $core_bottom $core_right $core_bottom $core_right $strip_top \
  $leg_right $strip_top $leg_right $core_top $core_left $core_top]

utl::info FLW 910 [format "Top cells %.0f um2 synthesized, SRAMs %.0f um2, leg %.3f by %.3f um." \
  $cell_area $sram_area $leg_width $leg_height]
utl::info FLW 912 [format "Die %.3f by %.3f um, notch from (%.3f, %.3f), strip %.3f um, channels %.3f and %.3f um." \
  $die_right $die_top $notch_left $notch_bottom [expr {$strip_top - $array_top}] \
  [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]
