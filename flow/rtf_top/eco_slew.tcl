source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_slew_in.odb 5_slew_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
set spacing [expr {$::env(REPEATER_SPACING) * $dbu}]
set repeater_cell $::env(REPEATER_CELL)

# PARASITICS
# The start is release 1.0's final database, timed from its final report's SPEF as the ECO of
# flow/lib/eco.tcl was.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_slew_in.spef
}

# TILE PIN LIMITS
# The tile's views give each input a max_transition (ps), on the pin or on its bus.
proc liberty_limits {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set limits [dict create]
  set scope {}
  set depth 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^)"]+)"?\s*\)\s*\{} $line -> kind name]} {
      lappend scope [list $kind $name $depth]
    } elseif {[regexp {^\s*max_transition\s*:\s*([-0-9.eE+]+)} $line -> value] && [llength $scope]} {
      dict set limits [lindex $scope end 1] $value
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    while {[llength $scope] && [lindex $scope end 2] >= $depth} {
      set scope [lrange $scope 0 end-1]
    }
  }
  return $limits
}
set limits [liberty_limits $::env(TILE_VIEW_DIR)/rtf_tile_slow.lib]
if {![dict size $limits]} {
  error "ECO: no max_transition in $::env(TILE_VIEW_DIR)/rtf_tile_slow.lib"
}
proc pin_limit {port} {
  if {[dict exists $::limits $port]} {
    return [dict get $::limits $port]
  }
  regsub {\[\d+\]$} $port {} bus
  if {[dict exists $::limits $bus]} {
    return [dict get $::limits $bus]
  }
  error "ECO: the tile's view gives $port no max_transition"
}

# The slew of every tile input at the slow corner, worst first.
proc tile_input_slews {} {
  set rows {}
  foreach inst [get_cells -filter "ref_name==rtf_tile"] {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      set port [get_property $pin lib_pin_name]
      lappend rows [list [get_property $pin slew_max] [pin_limit $port] [get_full_name $pin]]
    }
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# The tile's clock pins belong to the clock trees, whose slew sign-off judges on its own, so the ECO puts
# no buffer on them.
proc tile_data_input_slews {} {
  return [lmap row [tile_input_slews] {expr {[regexp {/(ring_)?clk$} [lindex $row 2]] ? [continue] : $row}}]
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  set rows [tile_input_slews]
  set over [llength [lsearch -all -inline -exact [lmap row $rows {expr {[lindex $row 0] > [lindex $row 1]}}] 1]]
  puts "ECO $label: [llength $rows] tile inputs, $over over their limit"
  puts [format "%10s %10s  %s" "slew ps" "limit ps" "tile pin"]
  foreach row [lrange $rows 0 19] {
    puts [format "%10.1f %10.1f  %s" {*}$row]
  }
}
eco_report before

# CORRIDORS
# Over a tile the top routes only on M7, so a net from the leg to a tile's far edge runs along the strip
# between the array and the leg and down the east margin (corridors.tcl). The repeaters go on that line.
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rtf_tile" ? $inst : [continue]}}]
set array_x1 [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
set array_y1 [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
set array_x0 [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
set array_y0 [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
set south_top [tcl::mathfunc::max {*}[lmap tile $tiles {expr {[[$tile getBBox] yMin] == $array_y0 ? [[$tile getBBox] yMax] : [continue]}}]]
set north_bottom [tcl::mathfunc::min {*}[lmap tile $tiles {expr {[[$tile getBBox] yMin] > $array_y0 ? [[$tile getBBox] yMin] : [continue]}}]]
set channel_y [expr {($south_top + $north_bottom) / 2}]
set core [$block getCoreArea]
set strip_y [expr {$array_y1 + 3 * $dbu}]
set east_x [expr {($array_x1 + [$core xMax]) / 2}]
set west_x [expr {([$core xMin] + $array_x0) / 2}]
utl::info FLW 930 [format "ECO: strip at y = %.3f um, east margin at x = %.3f um." \
  [expr {$strip_y / double($dbu)}] [expr {$east_x / double($dbu)}]]

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The line from the driver to a pin on an east-column tile's east edge.
proc corridor_line {driver sink} {
  lassign [iterm_center $driver] x0 y0
  lassign [iterm_center $sink] x1 y1
  if {$x1 < $::array_x1 - $::dbu} {
    error "ECO: no corridor for [[$sink getInst] getName]/[[$sink getMTerm] getName], which is not on the array's east edge"
  }
  set points [list [list $x0 $y0]]
  if {$x0 < $::array_x1} {
    if {$y0 < $::array_y1} {
      error "ECO: no corridor from [[$driver getInst] getName], which lies inside the array"
    }
    lappend points [list $x0 $::strip_y] [list $::east_x $::strip_y]
  } else {
    lappend points [list $::east_x $y0]
  }
  lappend points [list $::east_x $y1] [list $x1 $y1]
  return $points
}

proc line_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc point_at {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$distance <= $step && $step > 0} {
      set fraction [expr {double($distance) / $step}]
      return [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# REPEATERS
# Each tile input over its limit less ECO_SLEW_MARGIN percent gets a chain of repeaters at equal steps
# of at most REPEATER_SPACING along its corridor. The chain is built from the tile's end, so that the
# net's other loads stay on the driver.
set targets {}
set channel_targets [dict create]
foreach row [tile_data_input_slews] {
  lassign $row slew limit name
  if {$slew > $margin * $limit} {
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] >= $south_top && [$box yMin] <= $north_bottom} {
      set side [expr {$x < ($array_x0 + $array_x1) / 2 ? "west" : "east"}]
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      dict lappend channel_targets "[$net getName] $side" $name
    } else {
      lappend targets $name
    }
  }
}
utl::info FLW 934 "ECO round $::env(ECO_ROUND): [expr {[llength $targets] + [llength [concat {*}[dict values $channel_targets]]]}] tile inputs over their limit less $::env(ECO_SLEW_MARGIN)%."
if {![llength $targets] && ![dict size $channel_targets]} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  file copy -force $::env(RESULTS_DIR)/5_slew_in.spef $::env(RESULTS_DIR)/5_slew_out.spef
  set channel [open $::env(RESULTS_DIR)/5_slew_status w]
  puts $channel clean
  close $channel
  exit
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set planned {}
set index 0
foreach name $targets {
  set sink [sta::sta_to_db_pin [get_pins $name]]
  set net [$sink getNet]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    error "ECO: $name is not driven by a cell"
  }
  set points [corridor_line $driver $sink]
  set length [line_length $points]
  set count [expr {int(ceil(double($length) / $spacing)) - 1}]
  set load [get_full_name [get_pins $name]]
  for {set stage $count} {$stage >= 1} {incr stage -1} {
    lassign [point_at $points [expr {$length * $stage / ($count + 1.0)}]] x y
    set cell repeater_$::env(ECO_ROUND)_${index}_$stage
    insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $cell -net_name ${cell}_net
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [lindex [lmap candidate [$block getInsts] {
        expr {[string match ${cell}* [$candidate getName]] ? $candidate : [continue]}}] 0]
    }
    lappend planned [list [$inst getName] $x $y]
    set load [$inst getName]/A
  }
  utl::info FLW 931 [format "ECO: %s, %.1f um along the corridor, %d repeaters." $name \
    [expr {$length / double($dbu)}] $count]
  incr index
}
# Row channel inputs
# The south row's reset and scan-enable pins face the channel between the rows, where no cell may stand.
# The flow gives each side a buffer at the array's edge beside the channel (corridors.tcl), which timing
# repair may take out again. Pins of one net and side that are over their limit get such a buffer back.
dict for {key names} $channel_targets {
  lassign $key net_name side
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set cell repeater_$::env(ECO_ROUND)_${index}_row
  insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $names] \
    -location [list [expr {$x / double($dbu)}] [expr {$channel_y / double($dbu)}]] \
    -buffer_name $cell -net_name ${cell}_net
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    set inst [lindex [lmap candidate [$block getInsts] {
      expr {[string match ${cell}* [$candidate getName]] ? $candidate : [continue]}}] 0]
  }
  lappend planned [list [$inst getName] $x $channel_y]
  utl::info FLW 936 "ECO: [join $names {, }], one buffer at the array's $side edge beside the row channel."
  incr index
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Each repeater must have stayed near its point on the corridor.
set worst_move 0
foreach item $planned {
  lassign $item name x y
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set move [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  set worst_move [expr {max($worst_move, $move)}]
}
utl::info FLW 932 [format "ECO: %d repeaters, placed at most %.2f um from their corridor points." \
  [llength $planned] $worst_move]
if {$worst_move > $::env(REPEATER_MAX_MOVE)} {
  error "ECO: a repeater was placed $worst_move um from its corridor point"
}

# WIRES
# As in flow/lib/eco.tcl, only nets with a new, moved or resized cell lose their wires and are routed again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
log_cmd global_route -end_incremental
utl::info FLW 933 "ECO: [llength $planned] cells added, [dict size $changed] nets rerouted."

# ROUTING
# The clock tree's rule of double spacing is lifted while routing, for the reason given in flow/lib/eco.tcl.
set spacing_rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set spacing_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_slew_drc.rpt -drc_report_iter_step 1 -verbose 1
dict for {name rule} $spacing_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets."
}
if {[detailed_route_num_drvs] > 0} {
  error "ECO: detailed routing ended with [detailed_route_num_drvs] violations."
}
check_antennas -report_file $::env(REPORTS_DIR)/slew_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_slew_out.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_slew_out.spef
}
eco_report after

# Rerouting can lengthen a neighbour that had no repeater, so what is still over goes to another round.
set over [lmap row [tile_data_input_slews] {expr {[lindex $row 0] > $margin * [lindex $row 1] ? [lindex $row 2] : [continue]}}]
utl::info FLW 935 "ECO round $::env(ECO_ROUND): [llength $over] tile inputs still over: [lrange $over 0 9]"
set channel [open $::env(RESULTS_DIR)/5_slew_status w]
puts $channel [expr {[llength $over] ? "over [llength $over]" : "clean"}]
close $channel
