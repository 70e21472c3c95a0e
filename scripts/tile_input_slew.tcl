foreach name {SLEW_ODB SLEW_SDC SLEW_TILE_LIB SLEW_SPEF SLEW_OUT} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
foreach name {SLEW_ODB SLEW_SDC SLEW_TILE_LIB SLEW_SPEF} {
  if {![file exists $::env($name)]} {
    error "missing input: $::env($name)"
  }
}
set out $::env(SLEW_OUT)
file mkdir [file dirname $out]

# LIBRARIES AND LAYOUT
set platform /opt/orfs/flow/platforms/asap7
foreach file [glob $platform/lib/NLDM/*_SS_*.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(SLEW_TILE_LIB)
read_db $::env(SLEW_ODB)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)
set block [ord::get_db_block]

# PORT CLASSES
proc port_class {port} {
  foreach {pattern class} {
    *ring_data* ring_data  *ring_valid* ring_valid  *stub_* stub  *scan_in* scan_in  *scan_out* scan_out
    scan_en scan_en  *res_* result  *bdr_* border  clk clock  ring_clk clock  tile_* strap
  } {
    if {[string match $pattern $port]} {
      return $class
    }
  }
  if {$port in {rst_n ring_rst_n cfg_clear_n}} {
    return reset
  }
  return other
}

# ROUTED LENGTH
# The router's own report stops after 1,000 nets, so the length is summed here over the wire's centre
# lines in um. Decoder opcodes 0 to 3 start a path, 4 and 5 are points and 12 ends the wire. A net
# without a route (a tile output that nothing reads) gets a dash.
proc route_length {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  if {[$net getWire] eq "NULL"} {
    return -
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {4 5}} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    } elseif {$opcode in {0 1 2 3}} {
      set previous {}
    }
  }
  return [format %.1f [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# SLEW AT EVERY TILE PIN
# The kit's Liberty time unit is the picosecond, so slew_max reads in ps. A tile input is driven by a top
# cell, a top port or another tile's output. A tile output is listed as its own driver, with its loads.
set rows {}
foreach instance [get_cells -filter "ref_name==rtf_tile"] {
  set tile [get_full_name $instance]
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    set port [get_property $pin lib_pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      lappend rows [list $tile $port $direction [port_class $port] 0.0 unconnected 0.0 - 0.0 0]
      continue
    }
    set net_name [get_full_name $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver_slew 0.0
    if {[llength $drivers]} {
      set driver [get_full_name [lindex $drivers 0]]
      set driver_slew [get_property [lindex $drivers 0] slew_max]
    } elseif {[llength [set ports [get_ports -quiet -of_objects $net -filter "direction==input"]]]} {
      set driver "port [get_full_name [lindex $ports 0]]"
    } else {
      set driver none
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    lappend rows [list $tile $port $direction [port_class $port] [get_property $pin slew_max] \
      $driver $driver_slew $net_name [route_length $net_name] $loads]
  }
}
if {![llength $rows]} {
  error "no rtf_tile instance found"
}

# TABLE OF EVERY PIN
set rows [lsort -real -decreasing -index 4 $rows]
set channel [open [file rootname $out].tsv w]
puts $channel [join {tile port direction class slew_ps driver driver_slew_ps net route_um loads} \t]
foreach row $rows {
  puts $channel [join [lreplace [lreplace $row 4 4 [format %.1f [lindex $row 4]]] 6 6 \
    [format %.1f [lindex $row 6]]] \t]
}
close $channel

# LIST OF TILE INPUTS
set inputs [lsearch -all -inline -index 2 $rows input]
set outputs [lsearch -all -inline -index 2 $rows output]
set lines [list "Slew at the tile input pins as the top sees them (rtf_tile instance pins, SS, functional SDC)" \
  "layout $::env(SLEW_ODB)" "parasitics $::env(SLEW_SPEF)" "tile view $::env(SLEW_TILE_LIB)" \
  "constraints $::env(SLEW_SDC)" ""]
set over {}
foreach limit {300 250} {
  dict set over $limit [llength [lmap row $inputs {expr {[lindex $row 4] > $limit ? 1 : [continue]}}]]
}
lappend lines "tile input pins: [llength $inputs], over 300 ps: [dict get $over 300], over 250 ps: [dict get $over 250]"
lappend lines "tile output pins: [llength $outputs], worst [format %.1f [lindex $outputs 0 4]] ps at\
  [lindex $outputs 0 0]/[lindex $outputs 0 1]"

set classes {}
foreach row $inputs {
  dict lappend classes [lindex $row 3] $row
}
lappend lines "" "by port class (inputs)" \
  [format "%-11s %6s %6s %6s %9s  %s" class pins >300 >250 "worst ps" "worst pin"]
foreach class [lsort [dict keys $classes]] {
  set members [dict get $classes $class]
  set count300 [llength [lmap row $members {expr {[lindex $row 4] > 300 ? 1 : [continue]}}]]
  set count250 [llength [lmap row $members {expr {[lindex $row 4] > 250 ? 1 : [continue]}}]]
  set worst [lindex $members 0]
  lappend lines [format "%-11s %6d %6d %6d %9.1f  %s" $class [llength $members] $count300 $count250 \
    [lindex $worst 4] [lindex $worst 0]/[lindex $worst 1]]
}

lappend lines "" "worst 30 tile inputs" \
  [format "%8s  %-32s %-10s %8s %8s  %s" "slew ps" "tile pin" class "route um" "drv ps" driver]
foreach row [lrange $inputs 0 29] {
  lassign $row tile port direction class slew driver driver_slew net length
  lappend lines [format "%8.1f  %-32s %-10s %8s %8.1f  %s" $slew $tile/$port $class $length $driver_slew $driver]
}

set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
