set side_of_check $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)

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
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(CHECK_SDC)
  set_cmd_units -time ps -capacitance fF
  settings

  set facts [open $work/signoff.tsv w]
  foreach side {max min} {
    puts $facts [join [list worst $side [ps [sta::worst_slack_cmd $side]]] \t]
  }

  # Arrivals at the reference pins of the port budgets, late and early.
  set channel [open $::env(CHECK_SDC)]
  set references {}
  while {[gets $channel line] >= 0} {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
      dict set references $pin 1
    }
  }
  close $channel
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
set channel [open $work/wrapper.v w]
puts $channel "module rtf_tile_model ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  rtf_tile u_tile ([join [lmap name $names {string cat ".$name\($name\)"}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/wrapper.v
link_design rtf_tile_model

# Sign-off figures.
set references {}
set signoff {}
set ended 0
set channel [open $work/signoff.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    reference {
      dict set references [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
    port {
      dict set signoff [lindex $fields 1] [lrange $fields 2 end]
    }
    end {
      set ended 1
    }
  }
}
close $channel
if {!$ended || ![dict size $signoff]} {
  error "$work/signoff.tsv is incomplete"
}

# CONSTRAINTS
# The sign-off's own constraints, where each port delay counted from a reference register instead counts
# from the clock edge with that register's arrival added. The timer takes the late arrival for setup and
# the early one for hold, at inputs and outputs alike.
set channel [open $::env(CHECK_SDC)]
set lines {}
while {[gets $channel line] >= 0} {
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $line -> command value middle pin rest]} {
    set side [expr {[string match *-max* $middle] ? "max" : "min"}]
    set shift [dict get $references $pin $side]
    if {$command eq "set_output_delay"} {
      set shift [expr {-$shift}]
    }
    set line "$command [format %.6f [expr {$value + $shift / 1000.0}]] $middle $rest"
  } elseif {[string match *-reference_pin* $line]} {
    error "cannot read the reference pin in: $line"
  }
  lappend lines $line
}
close $channel
set channel [open $work/wrapper.sdc w]
puts $channel [join $lines \n]
close $channel
set_cmd_units -time ns -capacitance fF
read_sdc $work/wrapper.sdc
set_cmd_units -time ps -capacitance fF
settings

# COMPARISON
set bound $::env(CHECK_BOUND)
set rows [open [expr {[info exists ::env(CHECK_ROWS)] ? $::env(CHECK_ROWS) : "$work/rows.tsv"}] w]
set failed 0
dict for {name figures} $signoff {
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
      set here [format %.2f $here]
      set there [format %.2f $there]
    }
    if {[string match FAIL* $verdict]} {
      puts "FAIL $name $check at $corner: model $here ps, sign-off $there ps, $verdict"
      set failed 1
    }
    puts $rows [join [list $name $direction $check $corner $there $here $difference $verdict] \t]
  }
}
close $rows
puts "compared [dict size $signoff] ports at $corner"
exit $failed
