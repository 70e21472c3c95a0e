# PIN ORDER
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pin_size {
  M4 {0.192 0.024}
  M5 {0.024 0.192}
  M6 {0.192 0.032}
}

set handle [open $::env(PIN_ORDER_FILE)]
while {[gets $handle line] >= 0} {
  lassign $line edge layer offset port
  switch $edge {
    north { set location [list $offset $height] }
    south { set location [list $offset 0] }
    east { set location [list $width $offset] }
    west { set location [list 0 $offset] }
  }
  place_pin -pin_name $port -layer $layer -location $location \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
}
close $handle

# Every port must come from the pin order file, because the flow skips the stock pin placer.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no entry in $::env(PIN_ORDER_FILE)"
  }
}
