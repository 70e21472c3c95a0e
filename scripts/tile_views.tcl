set view $::env(VIEW_NAME)
set out $::env(VIEW_OUT)
set derate {}

# DESIGN
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design rtf_tile
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The sign-off's effective SDC is written in ns. Its driving cells are held back until the raw model is
# written, because write_timing_model would count the clock port's driver into every arc.
set channel [open $::env(VIEW_SDC)]
set drivers {}
set constraints {}
while {[gets $channel line] >= 0} {
  if {[string match set_driving_cell* $line]} {
    lappend drivers $line
  } else {
    lappend constraints $line
  }
  if {[string match set_timing_derate* $line]} {
    if {[llength $line] != 3 || [lindex $line 1] ni {-early -late}} {
      error "only one global early and late derate is handled: $line"
    }
    dict set derate [lindex $line 1] [lindex $line 2]
  }
}
close $channel
if {[dict size $derate] != 2} {
  error "$::env(VIEW_SDC) sets no early and late derate"
}
set constraints_file $out/constraints.sdc
set channel [open $constraints_file w]
puts $channel [join $constraints \n]
close $channel

set_cmd_units -time ns -capacitance fF
read_sdc $constraints_file
set_cmd_units -time ps -capacitance fF

# The sign-off times with these settings of its own.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# OUTPUT NET CAPACITANCE
# Wire and pins of each output net inside the tile, read before any timing, because the timer then
# swaps the SPEF networks for reduced models.
set net_capacitance {}
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets [get_full_name $port]]
  dict set net_capacitance [get_full_name $port] [list [sta::Net_wire_capacitance $net [sta::cmd_scene] max] \
    [expr {[sta::Net_pin_capacitance $net [sta::cmd_scene] max] - [sta::port_ext_pin_cap $port max]}]]
}

# RAW MODEL
write_timing_model -library_name rtf_tile_$view -cell_name rtf_tile $out/raw.lib

set facts [open $out/facts.tsv w]
proc emit {args} {
  puts $::facts [join $args \t]
}
proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}
proc fF {farads} {
  format %.5f [expr {$farads * 1e15}]
}
emit derate [dict get $derate -early] [dict get $derate -late]

# INPUT SLEWS AND WIRES
# Every input gets a slew near the kit's limit, and each pin on the net inside reads what the tile's own
# wire adds to it, in slew and in delay. The driving cells come after this, and replace these slews.
set probe_slew 300.0
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
}
set_input_transition $probe_slew [all_inputs]

# Arrivals are searched before they are read.
sta::worst_slack_cmd max
set wire_delay {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set port_slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  set port_vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    emit input_pin $name [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
      [get_property $pin lib_pin_name] [format %.4f $port_slew] [format %.4f $pin_slew]
    foreach edge {rise fall} {
      foreach side {max min} {
        set start [sta::vertex_worst_arrival_path_rf $port_vertex $edge $side]
        set end [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
        if {$start ne "NULL" && $end ne "NULL"} {
          dict set wire_delay [get_full_name $pin] $edge $side [expr {([$end arrival] - [$start arrival]) * 1e12}]
        }
      }
    }
  }
}

# SIGN-OFF DRIVERS
set_cmd_units -time ns -capacitance fF
foreach line $drivers {
  eval $line
}
set_cmd_units -time ps -capacitance fF
foreach side {max min} {
  emit worst $side [ps [sta::worst_slack_cmd $side]]
}

# OUTPUT NETS
# Capacitance, and slews at the sign-off's own load on each output.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set net [get_nets $name]
  lassign [dict get $net_capacitance $name] wire pins
  emit output_net $name [fF $wire] [fF $pins]
  set port_slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  foreach pin [get_pins -of_objects $net] {
    set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    emit output_pin $name [get_full_name $pin] [get_property $pin direction] \
      [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name] \
      [format %.4f $port_slew] [format %.4f $pin_slew]
  }
}

# CLOCK PORTS
# Model arcs start at the tile's clock pin, so the sign-off driver's delay to that pin is taken off. The
# timer puts that delay on the port's wire, so it is read at the pins that the port drives, less the
# wire's own delay.
set port_arrival {}
dict for {port clock} $clock_ports {
  foreach edge {rise fall} {
    foreach side {max min} {
      set arrivals {}
      foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
        if {$path ne "NULL"} {
          lappend arrivals [expr {[$path arrival] * 1e12 - [dict get $wire_delay [get_full_name $pin] $edge $side]}]
        }
      }
      if {![llength $arrivals]} {
        error "no clock arrival behind the port $port"
      }
      dict set port_arrival $port $edge $side [tcl::mathfunc::min {*}$arrivals]
    }
  }
  emit clock_port $port {*}[lmap {edge side} {rise max rise min fall max fall min} {
    format %.4f [dict get $port_arrival $port $edge $side]
  }]
}

# Every path exception of the sign-off ignores clock latency, as the checks below assume.
foreach line $constraints {
  if {[regexp {^set_(max|min)_delay} $line] && ![string match *-ignore_clock_latency* $line]} {
    error "a path delay that counts clock latency is not handled: $line"
  }
}

# CLOCK TREE
# Insertion from the clock pin to the earliest and latest register, without the derates, which the
# timer puts back on a model's arcs.
dict for {port clock} $clock_ports {
  foreach edge {rise fall} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      set vertex [lindex [$pin vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
      if {$path ne "NULL"} {
        lappend early [expr {[$path arrival] * 1e12 - [dict get $port_arrival $port $edge min]}]
      }
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path ne "NULL"} {
        lappend late [expr {[$path arrival] * 1e12 - [dict get $port_arrival $port $edge max]}]
      }
    }
    if {[llength $early] && [llength $late]} {
      emit tree $port $edge [format %.4f [expr {[tcl::mathfunc::min {*}$early] / [dict get $derate -early]}]] \
        [format %.4f [expr {[tcl::mathfunc::max {*}$late] / [dict get $derate -late]}]]
    }
  }
}

# INPUT CHECKS
# For each input, edge and capture clock, the worst check over every register that the input reaches,
# counted from the input pin and from the clock pin of the tile, with the sign-off's derates in it. A
# path that ignores clock latency keeps none of the capture clock's insertion.
proc clock_pin {clock} {
  get_full_name [lindex [get_property [get_clocks $clock] sources] 0]
}
proc input_checks {name} {
  global wire_delay port_arrival
  set checks {}

  # The driving cell's delay sits on the port's wire. It is taken off, less the wire's own delay, as the
  # top's own driver takes its place.
  set driver {}
  set port_vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
  foreach edge {rise fall} {
    foreach side {max min} {
      set start [sta::vertex_worst_arrival_path_rf $port_vertex $edge $side]
      set delays {}
      foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
        if {$start ne "NULL" && $path ne "NULL"} {
          lappend delays [expr {([$path arrival] - [$start arrival]) * 1e12 \
            - [dict get $wire_delay [get_full_name $pin] $edge $side]}]
        }
      }
      dict set driver $edge $side [expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : 0.0}]
    }
  }

  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay min_max -group_path_count 10000000 \
      -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      set clock [get_name [$end target_clk]]
      set side [$end min_max]
      set path [$end path]
      set data [expr {([$end data_arrival_time] - [[$path start_path] arrival]) * 1e12 \
        - [dict get $driver $edge $side]}]
      set latency 0.0
      if {![$end is_path_delay]} {
        set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set latency [expr {[$end target_clk_delay] * 1e12 - [dict get $port_arrival [clock_pin $clock] \
          $clock_edge [expr {$side eq "max" ? "min" : "max"}]]}]
      }
      set margin [expr {[$end margin] * 1e12}]
      if {$side eq "max"} {
        set value [expr {$data + $margin - $latency}]
      } else {
        set value [expr {$latency + $margin - $data}]
      }
      set key [list $name [clock_pin $clock] $side $edge]
      if {![dict exists $checks $key] || $value > [lindex [dict get $checks $key] 0]} {
        dict set checks $key [list $value [$end is_path_delay]]
      }
    }
  }
  return $checks
}

set checks {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {![dict exists $clock_ports $name]} {
    set checks [dict merge $checks [input_checks $name]]
  }
}
dict for {key figures} $checks {
  emit check {*}$key [format %.4f [lindex $figures 0]] [lindex $figures 1]
}

# OUTPUT DELAYS
# Clock pin to output at each load of the raw model's tables, without the derates. Every output is
# launched on a rising edge at time zero, which the raw model's rising_edge arcs confirm.
set channel [open $out/raw.lib]
set loads [lsort -real -unique [concat {*}[lmap {- values} [regexp -all -inline {index_1\("([^"]*)"\)} [read $channel]] {
  split [string map {" " ""} $values] ,
}]]]
close $channel
emit loads {*}$loads
foreach load $loads {
  set_load -pin_load $load [all_outputs]
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set delays {}
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1000 \
        -endpoint_path_count 1000]
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set side [$end min_max]
        set clock [get_name [get_property $end startpoint_clock]]
        if {[$end is_path_delay]} {
          error "a path delay to the output $name is not handled"
        }
        set arrival [expr {[$end data_arrival_time] * 1e12 - [dict get $port_arrival [clock_pin $clock] rise $side]}]
        set value [expr {$arrival / [dict get $derate [expr {$side eq "max" ? "-late" : "-early"}]]}]
        set key [list [clock_pin $clock] $edge $side]
        if {![dict exists $delays $key] || ($side eq "max" ? $value > [dict get $delays $key] : $value < [dict get $delays $key])} {
          dict set delays $key $value
        }
      }
      foreach side {max min} {
        dict set delays slew $edge $side [get_property $port slew_${side}_$edge]
      }
    }
    dict for {key value} $delays {
      if {[lindex $key 0] ne "slew"} {
        lassign $key clock edge side
        emit delay $name {*}$key $load [format %.4f $value] [format %.4f [dict get $delays slew $edge $side]]
      }
    }
  }
}

# INPUTS HELD BY CASE ANALYSIS
# The functional sign-off holds scan_en at 0, so none of its paths is timed there. The top's flow leaves it
# free for hold repair, so its checks are taken with the case analysis released. A functional wrapper holds
# it again and compares nothing on it.
set held {}
foreach line $constraints {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]} $line -> name]} {
    lappend held $name
  }
}
foreach name $held {
  unset_case_analysis [get_ports $name]
}
foreach name $held {
  dict for {key figures} [input_checks $name] {
    emit released_check {*}$key [format %.4f [lindex $figures 0]] [lindex $figures 1]
  }
}

emit end
close $facts
