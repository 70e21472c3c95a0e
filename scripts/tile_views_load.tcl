# OpenROAD links a netlist only over a technology and the tile's abstract.
if {[llength [info commands ord::get_db]]} {
  foreach lef $::env(LOAD_LEFS) {
    read_lef $lef
  }
}
read_liberty $::env(LOAD_MODEL)

# WRAPPER
# One tile instance, with the ports of the tile netlist.
set channel [open $::env(LOAD_NETLIST)]
set declarations {}
set names {}
set inputs 0
set outputs 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;} $line -> direction high low name]} {
    lappend declarations "  $direction [expr {$high eq "" ? "" : "\[$high:$low\]"}] $name;"
    lappend names $name
    set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
    incr ${direction}s $width
  }
  if {[regexp {^\s*(wire\M|\w+\s+\S+\s*\()} $line] && [llength $names]} {
    break
  }
}
close $channel
set channel [open $::env(LOAD_WRAPPER) w]
puts $channel "module rtf_tile_load ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  rtf_tile u_tile ([join [lmap name $names {string cat ".$name\($name\)"}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $::env(LOAD_WRAPPER)
link_design rtf_tile_load

# LIMITS
# A slew and a load far beyond any limit: every tile pin must then be reported against its own limit.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 5000 [all_inputs]
set_load 5000 [all_outputs]
set report [file rootname $::env(LOAD_WRAPPER)].rpt
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
set channel [open $report]
set text [read $channel]
close $channel
set slew_pins [llength [regexp -all -inline -line {^u_tile/\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} \
  [lindex [split [string map {"max capacitance" \x01} $text] \x01] 0]]]
set cap_pins [expr {[llength [regexp -all -inline -line {^u_tile/\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $text]] \
  - $slew_pins}]
set expected_slew [expr {$inputs + $outputs}]
if {$slew_pins == $expected_slew && $cap_pins == $outputs} {
  puts "PASS max_transition judged at $slew_pins tile pins and max_capacitance at $cap_pins outputs"
} else {
  puts "FAIL max_transition judged at $slew_pins of $expected_slew tile pins, max_capacitance at $cap_pins of $outputs outputs"
}
