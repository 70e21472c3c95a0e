set out $::env(GRID_OUT)
set data_slew $::env(GRID_DATA_SLEW)
set load $::env(GRID_LOAD)
set clock_slews $::env(GRID_CLOCK_SLEWS)
set derate {}

# DESIGN
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design rtf_tile
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The sign-off's effective SDC without its driving cells: every port is then an ideal source whose edge
# is the index point, and set_input_transition would not replace a driving cell.
set channel [open $::env(VIEW_SDC)]
set constraints {}
while {[gets $channel line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    lappend constraints $line
  }
  if {[string match set_timing_derate* $line]} {
    if {[llength $line] != 3 || [lindex $line 1] ni {-early -late}} {
      error "only one global early and late derate is handled: $line"
    }
    dict set derate [lindex $line 1] [lindex $line 2]
  }
  if {[regexp {^set_(max|min)_delay} $line] && ![string match *-ignore_clock_latency* $line]} {
    error "a path delay that counts clock latency is not handled: $line"
  }
}
close $channel
if {[dict size $derate] != 2} {
  error "$::env(VIEW_SDC) sets no early and late derate"
}
set constraints_file [file rootname $out].sdc
set channel [open $constraints_file w]
puts $channel [join $constraints \n]
close $channel

set_cmd_units -time ns -capacitance fF
read_sdc $constraints_file
set_cmd_units -time ps -capacitance fF
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set facts [open $out w]
proc emit {args} {
  puts $::facts [join $args \t]
}

# CLOCK PORTS
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
if {$data_slew ne ""} {
  set_input_transition $data_slew $data_inputs
}

# The timer keeps each net's reduced model once it has timed it, and a later set_load reaches it only in
# part, so a session times its outputs at one load, set before anything is timed.
if {$load ne ""} {
  set_load -pin_load $load [all_outputs]
}

# Each edge of a clock reaches its port, an ideal source, at the edge's own time.
proc clock_edge {slew} {
  global clock_ports port_arrival
  foreach port [dict keys $clock_ports] {
    set_input_transition $slew [get_ports $port]
  }
  sta::worst_slack_cmd max
  set ::latencies {}
  set port_arrival {}
  foreach port [dict keys $clock_ports] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
          error "no clock arrival at $port"
        }
        dict set port_arrival $port $edge $side [expr {[$path arrival] * 1e12}]
      }
    }
    if {abs([dict get $port_arrival $port rise max]) > 1e-3 || abs([dict get $port_arrival $port rise min]) > 1e-3} {
      error "the rising edge reaches $port at [dict get $port_arrival $port rise max] ps, not at zero"
    }
  }
}

# Clock arrival at a register's clock pin, from the tile's clock pin.
proc latency {pin clock_port edge side} {
  global port_arrival latencies
  set key [list $pin $edge $side]
  if {![dict exists $latencies $key]} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] $edge $side]
    if {$path eq "NULL"} {
      error "no clock arrival at $pin"
    }
    dict set latencies $key [expr {[$path arrival] * 1e12 - [dict get $port_arrival $clock_port $edge $side]}]
  }
  dict get $latencies $key
}

# INPUT PATHS
# Every path from an input to each register that it reaches, at the first clock edge of the index. A
# check is data + margin - latency for setup and latency + margin - data for hold, and only the latency
# follows the edge at the clock pin, so the paths are searched once and the latency is read again at
# each clock edge. The registers' own margins are taken as they stand at the first edge, because the
# tile's clock tree buffers its pin before any register.
proc input_paths {port} {
  global clock_ports
  set ends {}
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 10000000 \
        -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set clock [$end target_clk]
      set side [$end min_max]
      set path [$end path]
      set data [expr {([$end data_arrival_time] - [[$path start_path] arrival]) * 1e12}]
      set margin [expr {[$end margin] * 1e12}]
      set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
      set record [list $side $data $margin]
      if {![$end is_path_delay]} {
        set clock_pin [get_full_name [[$end target_clk_path] pin]]
        set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set clock_side [expr {$side eq "max" ? "min" : "max"}]
        set read [latency $clock_pin $clock_port $clock_edge $clock_side]
        if {abs($read - [$end target_clk_delay] * 1e12) > 0.01} {
          error "clock arrival at $clock_pin reads $read ps, the check [expr {[$end target_clk_delay] * 1e12}] ps"
        }
        lappend record $clock_pin $clock_edge $clock_side
      }
      dict lappend ends [list [get_full_name $port] $clock_port $side $edge] $record
    }
  }
  return $ends
}

proc emit_checks {kind paths} {
  global data_slew clock_ports
  dict for {key records} $paths {
    set clock_port [lindex $key 1]
    set worst ""
    set ignored 1
    foreach record $records {
      lassign $record side data margin clock_pin clock_edge clock_side
      if {$clock_pin eq ""} {
        set value [expr {$data + $margin}]
        if {$side ne "max"} {
          set value [expr {$margin - $data}]
        }
      } else {
        set ignored 0
        set clock [latency $clock_pin $clock_port $clock_edge $clock_side]
        set value [expr {$side eq "max" ? $data + $margin - $clock : $clock + $margin - $data}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    emit $kind {*}$key $::clock_slew $data_slew [format %.4f $worst] $ignored
  }
}

# INPUT CHECKS
# The functional sign-off holds scan_en at 0, and the top's flow leaves it free for hold repair, so its
# checks are taken with the case analysis released, after every other input's.
if {$data_slew ne ""} {
  set held {}
  foreach line $constraints {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]} $line -> name]} {
      lappend held [get_ports $name]
    }
  }

  clock_edge [lindex $clock_slews 0]
  set started [clock milliseconds]
  set paths {}
  foreach port $data_inputs {
    if {$port ni $held} {
      dict for {key records} [input_paths $port] {
        dict set paths $key $records
      }
    }
  }
  puts "input paths at $data_slew ps: [expr {([clock milliseconds] - $started) / 1000.0}] s"
  foreach clock_slew $clock_slews {
    clock_edge $clock_slew
    emit_checks check $paths
  }

  if {[llength $held]} {
    foreach port $held {
      unset_case_analysis $port
    }
    clock_edge [lindex $clock_slews 0]
    set paths {}
    foreach port $held {
      dict for {key records} [input_paths $port] {
        dict set paths $key $records
      }
    }
    foreach clock_slew $clock_slews {
      clock_edge $clock_slew
      emit_checks released_check $paths
    }
  }
}

# OUTPUTS AND CLOCK TREE
if {$load ne ""} {
  foreach clock_slew $clock_slews {
    clock_edge $clock_slew

    # Insertion to the earliest and latest register, without the derates, which the timer puts back on a
    # model's arcs.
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
          emit tree $port $edge $clock_slew $load \
            [format %.4f [expr {[tcl::mathfunc::min {*}$early] / [dict get $derate -early]}]] \
            [format %.4f [expr {[tcl::mathfunc::max {*}$late] / [dict get $derate -late]}]]
        }
      }
    }

    # Clock pin to output, without the derates. Every output is launched on a rising edge.
    foreach port [get_ports -filter "direction == output"] {
      set name [get_full_name $port]
      set delays {}
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1000 \
            -endpoint_path_count 1000] {
          if {[$end is_unconstrained]} {
            continue
          }
          if {[$end is_path_delay]} {
            error "a path delay to the output $name is not handled"
          }
          set side [$end min_max]
          set clock [get_name [get_property $end startpoint_clock]]
          set value [expr {[$end data_arrival_time] * 1e12 / [dict get $derate [expr {$side eq "max" ? "-late" : "-early"}]]}]
          set key [list [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]] $edge $side]
          if {![dict exists $delays $key] || ($side eq "max" ? $value > [dict get $delays $key] : $value < [dict get $delays $key])} {
            dict set delays $key $value
          }
        }
      }
      dict for {key value} $delays {
        lassign $key clock edge side
        emit delay $name $clock $edge $side $clock_slew $load [format %.4f $value] \
          [format %.4f [get_property $port slew_${side}_$edge]]
      }
    }
  }
}

emit end
close $facts
