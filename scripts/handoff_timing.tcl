set corner $::env(HANDOFF_CORNER)
set facts $::env(HANDOFF_FACTS)
set rows_file $::env(HANDOFF_ROWS)
set ports {
  n_stub_phi[3] e_bdr_i[40] e_res_data[7] e_ring_data[3]
  s_stub_phi[3] w_bdr_o[40] w_res_data[7] w_ring_data[3]
}

# TOLERANCE
# A model has one number for each arc and one insertion range for the tile's clock. It cannot carry the
# sign-off's 5% early and late derates on the paths inside the tile, nor each port register's own clock
# arrival. A port path with its hold buffers and the insertion behind it come to about 600 ps at SS, so
# the derates alone move a slack by up to 30 ps, and the insertion range adds about 10 ps. Beyond 40 ps
# the model no longer stands for the layout.
set tolerance 40.0

# SIGN-OFF RECORD
set period {}
set uncertainty {}
set reference {}
set derate {-early 1.0 -late 1.0}
set directions {}
set constraints {}
set slacks {}
set channel [open $facts]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    reference {
      dict set reference [lindex $fields 1] [expr {[lindex $fields 3] * 1000.0}]
    }
    port {
      dict set directions [lindex $fields 1] [lindex $fields 2]
    }
    slack {
      lassign $fields - side check at_port value endpoint startpoint
      lappend slacks [list $side $endpoint $startpoint [expr {$value * 1000.0}]]
    }
    sdc {
      set command [lindex $fields 1]
      switch -- $command {
        create_clock {
          dict set period [lindex $fields 3] [expr {[lindex $fields 5] * 1000.0}]
        }
        set_clock_uncertainty {
          dict set uncertainty [lindex $fields 4] [lindex $fields 2] [expr {[lindex $fields 3] * 1000.0}]
        }
        set_timing_derate {
          if {[llength $fields] == 4} {
            dict set derate [lindex $fields 2] [lindex $fields 3]
          }
        }
        set_input_delay - set_output_delay - set_driving_cell - set_load {
          set target [lindex $fields end]
          if {[string match ports:* $target]} {
            dict lappend constraints [string range $target 6 end] [lrange $fields 1 end-1]
          }
        }
      }
    }
  }
}
close $channel
foreach item {period uncertainty reference directions slacks} {
  if {![llength [set $item]]} {
    error "no $item in $facts"
  }
}

# WORST PORTS
# The sign-off's worst input and output at each check join the fixed list. The record keeps only the worst
# path into each endpoint, so an input counts only where it starts exactly one recorded path, that of its
# port register. A strap that fans out to many registers does not.
set starts {}
foreach record $slacks {
  lassign $record side endpoint startpoint
  dict incr starts [list $side $startpoint]
}
proc worst {side kind} {
  set best ""
  foreach record $::slacks {
    lassign $record record_side endpoint startpoint value
    set port [expr {$kind eq "input" ? $startpoint : $endpoint}]
    if {$record_side ne $side || ![dict exists $::directions $port] || [dict get $::directions $port] ne $kind} {
      continue
    }
    if {$kind eq "input" && [dict get $::starts [list $side $port]] != 1} {
      continue
    }
    if {$best eq "" || $value < [lindex $best 1]} {
      set best [list $port $value]
    }
  }
  return [lindex $best 0]
}
foreach side {max min} {
  foreach kind {input output} {
    set port [worst $side $kind]
    if {$port ne "" && $port ni $ports} {
      lappend ports $port
    }
  }
}

# MODEL
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_liberty $::env(HANDOFF_MODEL_LIB)
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "the libraries' unit of time is not the ps that the comparison counts in"
}

# The wrapper gives the model the tile's own ports, read from the tile netlist's declarations.
set channel [open $::env(HANDOFF_NETLIST)]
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
set wrapper [file rootname $rows_file].v
set channel [open $wrapper w]
puts $channel "module rtf_tile_model ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  rtf_tile u_tile ([join [lmap name $names {string cat ".$name\($name\)"}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design rtf_tile_model

# CONSTRAINTS
# The sign-off counts port delays from the clock arrival at one reference register, and the model's clocks
# start at the tile's pins. Each delay therefore gets that arrival added, late or early as the sign-off takes it.
dict for {clock value} $period {
  create_clock -name $clock -period $value [get_ports $clock]
  set_clock_uncertainty -setup [dict get $uncertainty $clock -setup] [get_clocks $clock]
  set_clock_uncertainty -hold [dict get $uncertainty $clock -hold] [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_timing_derate -early [dict get $derate -early]
set_timing_derate -late [dict get $derate -late]
foreach port [concat [dict keys $period] $ports] {
  if {![dict exists $constraints $port]} {
    error "the sign-off record holds no constraint on $port"
  }
  foreach item [dict get $constraints $port] {
    set arguments [lassign $item command]
    switch -- $command {
      set_driving_cell {
        set_driving_cell -lib_cell [lindex $arguments 1] -pin [lindex $arguments 3] [get_ports $port]
      }
      set_load {
        set_load [lindex $arguments end] [get_ports $port]
      }
      set_input_delay - set_output_delay {
        set value [expr {[lindex $arguments 0] * 1000.0}]
        set clock [string range [lindex $arguments 2] 7 end]
        set side [lindex $arguments 3]
        set arrival 0.0
        if {[lsearch $arguments -reference_pin] >= 0} {
          set arrival [dict get $reference $clock]
        }
        # Inputs launch late for setup and early for hold, and outputs are captured early for setup and late for hold.
        set late [expr {$arrival * [dict get $derate -late]}]
        set early [expr {$arrival * [dict get $derate -early]}]
        if {$command eq "set_input_delay"} {
          set shift [expr {$side eq "-max" ? $late : $early}]
        } else {
          set shift [expr {$side eq "-max" ? -$early : -$late}]
        }
        $command -clock $clock $side -add_delay [expr {$value + $shift}] [get_ports $port]
      }
    }
  }
}

# COMPARISON
set channel [open $rows_file w]
set failed 0
foreach port $ports {
  set kind [dict get $directions $port]
  foreach side {max min} {
    set signoff {}
    foreach record $slacks {
      lassign $record record_side endpoint startpoint value
      set named [expr {$kind eq "input" ? $startpoint : $endpoint}]
      if {$record_side eq $side && $named eq $port} {
        lappend signoff $value
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$kind eq "input"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {![llength $signoff] || ![llength $paths]} {
      set missing [expr {[llength $signoff] ? "the model" : "the sign-off"}]
      puts $channel [join [list $port $kind $check $corner - - - "FAIL no path in $missing"] \t]
      puts "FAIL $port $check at $corner: no path in $missing"
      set failed 1
      continue
    }
    set signoff [tcl::mathfunc::min {*}$signoff]
    set model [get_property [lindex $paths 0] slack]
    set difference [expr {$model - $signoff}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      puts [format "FAIL %s %s at %s: model %.1f ps against sign-off %.1f ps" $port $check $corner $model $signoff]
      set failed 1
    }
    puts $channel [join [list $port $kind $check $corner [format %.1f $signoff] [format %.1f $model] \
      [format %+.1f $difference] $verdict] \t]
  }
}
close $channel
puts "tolerance $tolerance ps, [llength $ports] ports at $corner"
exit $failed
