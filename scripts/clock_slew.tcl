# Probe of the register clock pins' slew at TT, the corner of the sign-off's clock-slew limit (60 ps on
# ASAP7). It reads a top database and either its SPEF or, without one, the placement estimate with the
# clock wires on M5 as the flow sets them, and prints how many register clock pins exceed 45 to 60 ps and
# the worst fifteen with their leaf buffer and its fanout. Tiles and SRAMs are left out, as they are in
# the limit's count.
#
#   ODB=... SDC=... TILE_LIB=.../rtf_tile_typical.lib [SPEF=...] openroad -no_init -exit scripts/clock_slew.tcl
#
# On top whole run 2 with its SPEF it gave the sign-off's figure, 66.6 ps at
# gen_lane[0].u_lane/u_fill/word[10]; it is a probe, not a check, and decides nothing by itself.
foreach name {ODB SDC TILE_LIB} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set platform /opt/orfs/flow/platforms/asap7
foreach file [glob $platform/lib/NLDM/*_TT_*.lib*] {
  if {![string match *SRAM* $file]} {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(TILE_LIB)
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set rows {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in {rtf_tile fakeram7_256x32}} {
    continue
  }
  lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "register clock pins: [llength $rows]"
foreach threshold {45 50 55 60} {
  set count 0
  foreach row $rows {
    if {[lindex $row 0] > $threshold} {
      incr count
    }
  }
  puts "over $threshold ps: $count"
}
foreach row [lrange $rows 0 14] {
  set pin [get_pins [lindex $row 1]]
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  puts [format "%.1f %s  leaf %s (%s), fanout %d" [lindex $row 0] [lindex $row 1] [get_full_name $driver] \
    [get_property $driver ref_name] [llength [get_pins -of_objects $net -filter "direction==input"]]]
}
