# TILE-TO-TILE NETS
# Each net that joins two facing tile pins gets its wire here, straight across the channel on the pins'
# layer, so that global and detailed routing take it as routed rather than finding their own way.
set block [ord::get_db_block]
set drawn 0
set left 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  if {[lsearch -not -exact [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] rtf_tile] >= 0} {
    continue
  }
  set ends {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
  }
  lassign $ends first second
  lassign $first x0 y0 layer0
  lassign $second x1 y1 layer1
  if {$layer0 ne $layer1 || ($x0 != $x1 && $y0 != $y1)} {
    incr left
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer0 ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  incr drawn
}
utl::info FLW 918 "Tile-to-tile nets: $drawn drawn straight, $left not facing."

# OVERFLOW
# The first pass keeps going where it cannot clear the overflow (GLOBAL_ROUTE_ARGS), but the stock
# stage's incremental passes after repair stop on it, so they are told to allow it as well.
rename global_route global_route_stock
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_stock {*}$args
}
