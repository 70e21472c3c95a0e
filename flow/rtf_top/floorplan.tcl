# OUTLINE
# The die is the L itself. The notch still gets a placement blockage and a routing obstruction on every
# layer, because the placer and the router work within the die's bounding box.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point x] ni [list [$die xMin] [$die xMax]] && [$point y] ni [list [$die yMin] [$die yMax]]} {
    set leg_right [expr {[$point x] / double($dbu)}]
    set notch_bottom [expr {[$point y] / double($dbu)}]
  }
}
set notch_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

create_blockage -region [list $leg_right $notch_bottom $notch_right $die_top]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {int($leg_right * $dbu)}] [expr {int($notch_bottom * $dbu)}] \
      [$die xMax] [$die yMax]
  }
}

# PINS
# Stub lanes face the notch on the leg's east edge. The track stream, the ring, clocks, resets and scan
# use the leg's west edge, which is the die's, each bus in bit order from bit 0 down. Pins alternate between
# M4 and M6, north first.
set west_ports {}
foreach pattern {trk_tdata* trk_tlast trk_tvalid trk_tready ring_in_valid ring_in_data* ring_out_valid ring_out_data*
                 clk ring_clk rst_n ring_rst_n scan_en scan_in* scan_out*} {
  # Sort the names, not the port objects: an object sorts by its handle, which is an address, and that
  # order changed from one run to the next (the bus bits of the fifth one-command run came out in another
  # order than those of the third and fourth).
  foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
    lappend west_ports $name
  }
}
set east_ports {}
foreach lane {0 1 2 3} {
  lappend east_ports "stub_valid\[$lane\]" "stub_ready\[$lane\]"
  for {set bit [expr {24 * $lane}]} {$bit < 24 * ($lane + 1)} {incr bit} {
    lappend east_ports "stub_data\[$bit\]"
  }
}

set leg_bottom [expr {$notch_bottom + 1.0}]
set leg_top [expr {$die_top - 1.0}]
set pin_size {M4 {0.192 0.024} M6 {0.192 0.032}}
set track {M4 {0.012 0.048} M6 {0.016 0.064}}
foreach {edge x ports} [list west 0.096 $west_ports east [expr {$leg_right - 0.096}] $east_ports] {
  set count [llength $ports]
  set step [expr {($leg_top - $leg_bottom) / ($count - 1)}]
  for {set index 0} {$index < $count} {incr index} {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign [dict get $track $layer] offset pitch
    set y [expr {$leg_top - $index * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name [lindex $ports $index] -layer $layer -location [list $x $y] \
      -pin_size [dict get $pin_size $layer]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the leg's edges"
  }
}
