set side_of_check $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set points [expr {[info exists ::env(CHECK_POINTS)] ? $::env(CHECK_POINTS) : "signoff"}]

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# Worst setup and hold slack over every path that a port starts or ends.
proc port_slacks {port direction} {
  set worst {max none min none}
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set side [$end min_max]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict get $worst $side] eq "none" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
  }
  return $worst
}

# The sign-off's own analysis settings.
proc settings {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# POINTS
# A point is the sign-off's own SDC (signoff), or an edge at the data ports (drive, between or limit) with
# an edge in ps at the clock pins, as in limit/220. The points of one session differ only at the clock pins,
# because a set_load after a timing update does not reach every output with SPEF in OpenSTA 3.1.
set data_edges {}
foreach point $points {
  if {$point eq "signoff"} {
    set data_edge signoff
  } elseif {![regexp {^(drive|between|limit)/([0-9.]+)$} $point -> data_edge clock_edge] || $clock_edge <= 0} {
    error "cannot read the point $point"
  }
  dict set data_edges $data_edge 1
}
if {[dict size $data_edges] != 1 || ($data_edge eq "signoff" && [llength $points] != 1)} {
  error "the points $points cannot share a session"
}
set tag [string map {/ -} [lindex $points 0]]

proc facts_file {point} {
  return $::work/[string map {/ -} $point].tsv
}

# Limits of the views under test, one line a port: name, direction, max_transition (ps), max_capacitance (fF).
set limits {}
if {$data_edge in {between limit}} {
  set channel [open $::env(CHECK_LIMITS)]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name direction transition capacitance
    dict set limits $name [list $transition $capacitance]
  }
  close $channel
}

# CONSTRAINTS TEXT
# A driving cell stays on the port whatever set_input_transition says afterwards, so the set_driving_cell
# lines of every port that a point drives by transition are left out of the text before it is read.
set clock_ports {}
set loads {}
set sdc_lines {}
set channel [open $::env(CHECK_SDC)]
while {[gets $channel line] >= 0} {
  if {[string match create_clock* $line]} {
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      error "cannot read the clock port in: $line"
    }
    lappend clock_ports $port
  }
  if {[string match set_load* $line]} {
    if {![regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
      error "cannot read the load in: $line"
    }
    dict set loads $port $load
  }
  if {[string match set_driving_cell* $line]} {
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      error "cannot read the port of: $line"
    }
    if {$data_edge in {between limit} || ($data_edge eq "drive" && $port in $clock_ports)} {
      continue
    }
  }
  lappend sdc_lines $line
}
close $channel
if {![llength $clock_ports]} {
  error "no clock port in $::env(CHECK_SDC)"
}

# Data port conditions, the same on both sides. Outputs without a set_load carry none in the sign-off.
proc apply_data_edge {} {
  if {$::data_edge ni {between limit}} {
    return
  }
  set share [expr {$::data_edge eq "between" ? 0.5 : 1.0}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $::clock_ports || $direction ni {input output}} {
      continue
    }
    if {![dict exists $::limits $name]} {
      error "no limits for the port $name"
    }
    lassign [dict get $::limits $name] transition capacitance
    if {$direction eq "input"} {
      if {![string is double -strict $transition]} {
        error "no max_transition for the input $name"
      }
      set_input_transition [expr {$share * $transition}] $port
    } else {
      if {![string is double -strict $capacitance]} {
        error "no max_capacitance for the output $name"
      }
      set load [expr {[dict exists $::loads $name] ? [dict get $::loads $name] : 0.0}]
      set_load -pin_load [expr {$load + $share * ($capacitance - $load)}] $port
    }
  }
}

proc apply_clock_edge {point} {
  if {$point ne "signoff"} {
    set_input_transition [lindex [split $point /] 1] [get_ports $::clock_ports]
  }
}

# Clock pin slews, a record that the point's clock edge has reached the pins.
proc clock_slews {} {
  set figures {}
  foreach port $::clock_ports {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    lappend figures "$port [format %.1f [expr {[$vertex slew rise max] * 1e12}]]"
  }
  return [join $figures ", "]
}

# SIGN-OFF SIDE
# The tile as the sign-off timed it: netlist, the corner's SPEF and the effective SDC, derates and
# propagated clocks included.
if {$side_of_check eq "signoff"} {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design rtf_tile
  read_spef $::env(CHECK_SPEF)
  set channel [open $work/$tag.sdc w]
  puts $channel [join $sdc_lines \n]
  close $channel
  set_cmd_units -time ns -capacitance fF
  read_sdc $work/$tag.sdc
  set_cmd_units -time ps -capacitance fF
  settings
  apply_data_edge

  # Reference pins of the port budgets
  set references {}
  foreach line $sdc_lines {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
      dict set references $pin 1
    }
  }

  foreach point $points {
    apply_clock_edge $point
    set facts [open [facts_file $point] w]
    foreach side {max min} {
      puts $facts [join [list worst $side [ps [sta::worst_slack_cmd $side]]] \t]
    }

    # Arrivals at the reference pins, late and early. They move with the clock edge at the pins.
    foreach pin [dict keys $references] {
      set vertex [lindex [[get_pins $pin] vertices] 0]
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
          error "no clock arrival at the reference pin $pin"
        }
        puts $facts [join [list reference $pin $side [ps [$path arrival]]] \t]
      }
    }

    foreach port [get_ports *] {
      set direction [get_property $port direction]
      if {$direction ni {input output}} {
        continue
      }
      set slacks [port_slacks $port $direction]
      puts $facts [join [list port [get_full_name $port] $direction [dict get $slacks max] [dict get $slacks min]] \t]
    }
    puts $facts end
    close $facts
    puts "timed $point at $corner, clock pin slew [clock_slews] ps"
  }
  exit 0
}

# MODEL SIDE
# A wrapper holds one instance of the model, with the ports of the tile netlist.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_liberty $::env(CHECK_MODEL)
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "the libraries' unit of time is not ps"
}
set channel [open $::env(CHECK_NETLIST)]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range $name;"
    lappend names $name
  }
  if {[regexp {^\s*(wire\M|\w+\s+\S+\s*\()} $line] && [llength $names]} {
    break
  }
}
close $channel
set channel [open $work/$tag.wrapper.v w]
puts $channel "module rtf_tile_model ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  rtf_tile u_tile ([join [lmap name $names {string cat ".$name\($name\)"}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/$tag.wrapper.v
link_design rtf_tile_model

# Sign-off figures of every point
set references {}
set signoff {}
foreach point $points {
  set ended 0
  set channel [open [facts_file $point]]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      reference {
        dict set references $point [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
      }
      port {
        dict set signoff $point [lindex $fields 1] [lrange $fields 2 end]
      }
      end {
        set ended 1
      }
    }
  }
  close $channel
  if {!$ended || ![dict exists $signoff $point]} {
    error "[facts_file $point] is incomplete"
  }
}

# The sign-off's port budgets, where each delay counted from a reference register instead counts from the
# clock edge with that register's arrival at the same point added. The timer takes the late arrival for
# setup and the early one for hold, at inputs and outputs alike.
proc port_delays {point} {
  set lines {}
  foreach line $::sdc_lines {
    if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
        $line -> command value middle pin rest]} {
      set side [expr {[string match *-max* $middle] ? "max" : "min"}]
      set shift [dict get $::references $point $pin $side]
      if {$command eq "set_output_delay"} {
        set shift [expr {-$shift}]
      }
      lappend lines "$command [format %.6f [expr {$value + $shift / 1000.0}]] $middle $rest"
    } elseif {[string match *-reference_pin* $line]} {
      error "cannot read the reference pin in: $line"
    }
  }
  return $lines
}

set lines {}
set first [lindex $points 0]
set delays [port_delays $first]
foreach line $sdc_lines {
  if {[regexp {^set_(input|output)_delay .* -reference_pin } $line]} {
    set line [lindex $delays 0]
    set delays [lrange $delays 1 end]
  }
  lappend lines $line
}
set channel [open $work/$tag.wrapper.sdc w]
puts $channel [join $lines \n]
close $channel
set_cmd_units -time ns -capacitance fF
read_sdc $work/$tag.wrapper.sdc
set_cmd_units -time ps -capacitance fF
settings
apply_data_edge

# Later points set each delay again without -add_delay, since -add_delay keeps the larger late and the
# smaller early value of the two. Without it the delays of every other clock edge at that port go, so each
# port must have exactly one.
set edges {}
foreach line [port_delays $first] {
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] ||
      ![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    error "cannot read the clock and port of: $line"
  }
  dict set edges $port "$clock [string match *-clock_fall* $line]" 1
}
dict for {port found} $edges {
  if {[dict size $found] > 1 && [llength $points] > 1} {
    error "the port $port has delays from [dict size $found] clock edges, which cannot be set again"
  }
}

# COMPARISON
set bound $::env(CHECK_BOUND)
set rows [open [expr {[info exists ::env(CHECK_ROWS)] ? $::env(CHECK_ROWS) : "$work/rows.tsv"}] w]
set failed 0
foreach point $points {
  if {$point ne $first} {
    set_cmd_units -time ns -capacitance fF
    foreach line [port_delays $point] {
      eval [string map {" -add_delay" ""} $line]
    }
    set_cmd_units -time ps -capacitance fF
  }
  apply_clock_edge $point

  dict for {name figures} [dict get $signoff $point] {
    lassign $figures direction setup hold
    set model [port_slacks [get_ports $name] $direction]
    foreach side {max min} check {setup hold} there [list $setup $hold] {
      set here [dict get $model $side]
      if {$here eq "none" && $there eq "none"} {
        set verdict "no path"
        set difference -
      } elseif {$here eq "none" || $there eq "none"} {
        set verdict "FAIL path in the [expr {$here eq "none" ? "sign-off" : "model"}] only"
        set difference -
      } else {
        set difference [format %+.2f [expr {$here - $there}]]
        set verdict [expr {$difference <= $bound ? "pass" : "FAIL optimistic"}]
      }
      if {$here ne "none"} {
        set here [format %.2f $here]
      }
      if {$there ne "none"} {
        set there [format %.2f $there]
      }
      if {[string match FAIL* $verdict]} {
        set reason [expr {$difference eq "-" ? [string range $verdict 5 end] : "$difference ps optimistic"}]
        set shown [lmap slack [list $here $there] {expr {$slack eq "none" ? "no path" : "$slack ps"}}]
        puts "FAIL $name $check at $corner $point: model [lindex $shown 0], sign-off [lindex $shown 1], $reason"
        set failed 1
      }
      puts $rows [join [list $name $direction $check $corner $there $here $difference $verdict $point] \t]
    }
  }
  puts "compared [dict size [dict get $signoff $point]] ports at $corner $point, clock pin slew [clock_slews] ps"
}
close $rows
exit $failed
