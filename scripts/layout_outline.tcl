# DIE, BLOCKAGES AND INSTANCES
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TEXT) w]

set points [[$block getDieAreaPolygon] getPoints]
set line "die"
for {set index 0} {$index < [$points size]} {incr index} {
  append line " [[$points get $index] x] [[$points get $index] y]"
}
puts $out $line

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind cell
  if {[$master getName] eq "rtf_tile"} {
    set kind tile
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[string match repeater_* [$inst getName]]} {
    set kind repeater
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
