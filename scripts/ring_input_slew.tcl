# Probe of the slew at the tiles' ring inputs (ring_data and ring_valid on either edge) at SS. A tile's
# Liberty view has no slew limit on its inputs, so neither the sign-off nor the flow judges these pins;
# this prints how many exceed LIMIT_PS (300 unless set) and the worst twenty. It is a probe, not a check,
# and decides nothing by itself.
#
#   ODB=... SDC=... TILE_LIB=.../rtf_tile_slow.lib SPEF=... openroad -no_init -exit scripts/ring_input_slew.tcl
foreach name {ODB SDC TILE_LIB SPEF} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set limit 300.0
if {[info exists ::env(LIMIT_PS)]} {
  set limit $::env(LIMIT_PS)
}

set platform /opt/orfs/flow/platforms/asap7
foreach file [glob $platform/lib/NLDM/*_SS_*.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(TILE_LIB)
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# SLEW AT EACH RING INPUT
# The kit's Liberty time unit is the picosecond, so slew_max reads in ps.
set rows {}
foreach inst [get_cells -filter "ref_name==rtf_tile"] {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set name [get_full_name $pin]
    if {![regexp {ring_(data|valid)} $name]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    lappend rows [list [get_property $pin slew_max] $name [get_full_name $driver] [get_property $driver slew_max]]
  }
}
if {[llength $rows] == 0} {
  error "no tile ring input found"
}

set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}
puts "tile ring inputs: [llength $rows], over $limit ps: $over"
puts [format "%9s  %-32s %9s  %s" "slew ps" "tile pin" "drv ps" "driver"]
foreach row [lrange $rows 0 19] {
  lassign $row slew name driver driver_slew
  puts [format "%9.1f  %-32s %9.1f  %s" $slew $name $driver_slew $driver]
}
