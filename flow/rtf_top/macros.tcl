# TILE ARRAY
# Four columns by two rows, all R0, row 0 to the north, filling the band under the strip. The pitches are
# rounded up from the channel so that every tile pin stays on the top's M4, M5 and M6 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(TILE_CHANNEL)
set margin $::env(ARRAY_MARGIN)

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rtf_tile { lappend tiles $inst }
    fakeram7_256x32 { lappend srams $inst }
  }
}
if {[llength $tiles] != 8 || [llength $srams] != 8} {
  error "expected 8 tiles and 8 SRAMs, found [llength $tiles] and [llength $srams]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set pitch_x [round_up [expr {$tile_width + $channel}] 0.048]
set pitch_y [round_up [expr {$tile_height + $channel}] 0.192]
set array_left [round_up [expr {$core_left + $margin}] 0.048]
set array_bottom [round_up [expr {$core_bottom + $margin}] 0.192]

foreach inst $tiles {
  if {![regexp {u_tile_c(\d)_r(\d)} [$inst getName] -> column row]} {
    error "tile [$inst getName] does not name its column and row"
  }
  set x [expr {$array_left + $column * $pitch_x}]
  set y [expr {$array_bottom + (1 - $row) * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
utl::info FLW 911 [format "Tile pitch %.3f by %.3f um, channels %.3f and %.3f um." $pitch_x $pitch_y \
  [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]

# CHANNELS
# Each channel loses its rows and gets a hard blockage. The blockage alone did not keep global placement
# out, and rows left in a channel would let legalization put cells there.
proc cut_rows_across {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box_left [expr {round($left * $dbu)}]
  set box_right [expr {round($right * $dbu)}]
  set box_bottom [expr {round($bottom * $dbu)}]
  set box_top [expr {round($top * $dbu)}]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $box_bottom || [$bbox yMin] >= $box_top ||
        [$bbox xMax] <= $box_left || [$bbox xMin] >= $box_right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set row_left [$bbox xMin]
    set row_right [$bbox xMax]
    set row_bottom [$bbox yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_left - $row_left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_left $row_bottom $orient $direction $west_sites $site_width
    }
    set east_start [expr {$row_left + int(ceil(($box_right - $row_left) / double($site_width))) * $site_width}]
    set east_sites [expr {($row_right - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $row_bottom $orient $direction $east_sites $site_width
    }
  }
  create_blockage -region [list $left $bottom $right $top]
}

set array_right [expr {$array_left + 3 * $pitch_x + $tile_width}]
set array_top [expr {$array_bottom + $pitch_y + $tile_height}]
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$array_left + $column * $pitch_x + $tile_width}]
  cut_rows_across $left $array_bottom [expr {$left + $pitch_x - $tile_width}] $array_top
}
cut_rows_across $array_left [expr {$array_bottom + $tile_height}] $array_right [expr {$array_bottom + $pitch_y}]

# SRAMS
# One row along the leg's north edge, lane 0 to the west. The two banks of a lane face each other across
# a shared channel: bank 0 is mirrored so that its pins, on the macro's west edge in R0, face east.
set points [[$block getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point x] ni [list [$core xMin] [$core xMax]] && [$point y] ni [list [$core yMin] [$core yMax]]} {
    set leg_right [expr {[$point x] / double($dbu)}]
  }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $::env(SRAM_CHANNEL)}]
set row_left [expr {floor(($leg_right - $::env(SRAM_EAST_SPACE) - 4 * $pair_width) / 0.048) * 0.048}]
set sram_bottom [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]

foreach inst $srams {
  if {![regexp {gen_lane\\\[(\d)\\\].*gen_bank\\\[(\d)\\\]} [$inst getName] -> lane bank]} {
    error "SRAM [$inst getName] does not name its lane and bank"
  }
  set x [expr {$row_left + $lane * $pair_width + $bank * ($sram_width + $::env(SRAM_CHANNEL))}]
  set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation $orientation -exact
}
