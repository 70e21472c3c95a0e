# GUIDES OF THE TILE-TO-TILE NETS
# The nets that grt.tcl drew straight are not global-routed and have no guides, and the detailed routing
# step refuses a database in which some nets lack them. Each gets one guide on its pins' layer over the
# span of its two pins.
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [llength [$net getGuides]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set iterm [lindex [$net getITerms] 0]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set span [odb::new_Rect [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  odb::dbGuide_create $net $layer $layer $span 0
  incr guided
}
utl::info FLW 922 "Tile-to-tile nets: $guided guides added."
