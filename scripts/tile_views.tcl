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

# NET CAPACITANCE
# Wire and pins of each port's net inside the tile, read before any timing, because the timer then
# swaps the SPEF networks for reduced models. An input's pins are read at both ends of their range.
set net_capacitance {}
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets [get_full_name $port]]
  dict set net_capacitance [get_full_name $port] [list [sta::Net_wire_capacitance $net [sta::cmd_scene] max] \
    [expr {[sta::Net_pin_capacitance $net [sta::cmd_scene] max] - [sta::port_ext_pin_cap $port max]}]]
}
set input_capacitance {}
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net]} {
    dict set input_capacitance [get_full_name $port] [list [sta::Net_wire_capacitance $net [sta::cmd_scene] max] \
      [sta::Net_pin_capacitance $net [sta::cmd_scene] min] [sta::Net_pin_capacitance $net [sta::cmd_scene] max]]
  }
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
dict for {name figures} $input_capacitance {
  emit input_net $name {*}[lmap farads $figures {fF $farads}]
}

# INPUT SLEWS AND WIRES
# Every input gets a slew near the kit's limit, and each pin on the net inside reads what the tile's own
# wire adds to it. The driving cells come after this, and replace these slews.
set_input_transition 300.0 [all_inputs]
sta::worst_slack_cmd max
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set port_slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    emit input_pin $name [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
      [get_property $pin lib_pin_name] [format %.4f $port_slew] [format %.4f $pin_slew]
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

# LOADS
# The raw model's loads, which index the clock-to-output tables.
set channel [open $out/raw.lib]
set loads [lsort -real -unique [concat {*}[lmap {- values} [regexp -all -inline {index_1\("([^"]*)"\)} [read $channel]] {
  split [string map {" " ""} $values] ,
}]]]
close $channel
emit loads {*}$loads

emit end
close $facts
