# TILE TREES
# Each clock reaches the tiles through a tree of its own, drawn by hand because the tree builder put the
# north tiles 120 ps ahead of the south ones. The trunk runs from the port along the strip above the array
# to its middle, then to the c0|c1 and c2|c3 channels. There each pair of columns gets one buffer for its
# north pins, which sit on the strip, and one for its south pins, which sit in the row channel and are
# reached down the column channel. Each pin has a driver of its own, and the north branch has one buffer
# more, for the longer south wires. A rule of double width and spacing on these nets was dropped again by
# global routing, which disabled it net by net to reduce congestion.
set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

proc tree_buffer {name x y input {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtf_tile"} {
    regexp {u_tile_c(\d)_r(\d)} [$inst getName] -> column row
    dict set tile_boxes $column $row [$inst getBBox]
  }
}
set strip_y [expr {[[dict get $tile_boxes 0 0] yMax] + 1500}]
set middle_x [expr {([[dict get $tile_boxes 1 0] xMax] + [[dict get $tile_boxes 2 0] xMin]) / 2}]
set west_channel_x [expr {([[dict get $tile_boxes 0 0] xMax] + [[dict get $tile_boxes 1 0] xMin]) / 2}]
set east_channel_x [expr {([[dict get $tile_boxes 2 0] xMax] + [[dict get $tile_boxes 3 0] xMin]) / 2}]

foreach clock {clk ring_clk} {
  set source [[$block findBTerm $clock] getNet]
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set port_x [$port_box xMax]
  set port_y [$port_box yMin]
  set net [tree_buffer ${clock}_tiles_root [expr {$port_x + 2000}] $port_y $source]
  set net [tree_buffer ${clock}_tiles_trunk_0 [expr {$port_x + ($middle_x - $port_x) / 3}] [expr {($port_y + $strip_y) / 2}] $net]
  set net [tree_buffer ${clock}_tiles_trunk_1 [expr {$port_x + 2 * ($middle_x - $port_x) / 3}] $strip_y $net]
  set middle [tree_buffer ${clock}_tiles_middle $middle_x $strip_y $net]
  set lane_y [expr {$clock eq "clk" ? $strip_y : $strip_y + 2000}]
  foreach {side channel_x columns} [list west $west_channel_x {0 1} east $east_channel_x {2 3}] {
    set pair [tree_buffer ${clock}_tiles_${side} [expr {$channel_x + 6000}] $lane_y $middle]
    set north [tree_buffer ${clock}_tiles_${side}_north [expr {$channel_x - 6000}] $lane_y $pair]
    foreach column $columns offset {-3000 3000} {
      set north_leaf [tree_buffer ${clock}_tiles_c${column}_r0 [expr {$channel_x + 2 * $offset}] $lane_y $north $::leaf_master]
      set south_leaf [tree_buffer ${clock}_tiles_c${column}_r1 [expr {$channel_x + $offset / 2}] $lane_y $pair $::leaf_master]
      [[$block findInst u_tile_c${column}_r0] findITerm $clock] connect $north_leaf
      [[$block findInst u_tile_c${column}_r1] findITerm $clock] connect $south_leaf
    }
  }
}
global_connect
detailed_placement

# TILE LATENCY
# The top's registers must reach the mean arrival of the tiles' flops: the mean arrival at the tile clock
# pins, plus the mean insertion that the tile's slow view gives, plus TILE_INSERTION_EDGE. The view's
# clock-tree path is a scalar taken without the edge that the top's tree brings to the pin, and flat timing
# of top whole run 3 read the tiles' flops 40 ps later than it (218.3 ps against 178.4 at SS), which left
# the top's registers 24 ps ahead of the earliest tile flop and the skew at 113 ps. The skew limit holds for
# the core flops of clk, so ring_clk keeps the view's figure. Each register tree is delayed at its root
# until it reaches the target.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc tile_insertion {pin_name} {
  set stream [open $::env(TILE_VIEW_DIR)/rtf_tile_slow.lib]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text $start]
    regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc mean_arrival {pins} {
  set total 0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

foreach clock {clk ring_clk} {
  set tile_pins [get_pins u_tile_*/$clock]
  set register_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {rtf_tile fakeram7_256x32}} {
      lappend register_pins $pin
    }
  }
  set target [expr {[mean_arrival $tile_pins] + [tile_insertion $clock]}]
  if {$clock eq "clk"} {
    set target [expr {$target + $::env(TILE_INSERTION_EDGE)}]
  }
  set count 0
  while {[mean_arrival $register_pins] < $target - 12} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction==input"] {
      if {[get_full_name $pin] ne "${clock}_tiles_root/A"} {
        lappend loads $pin
      }
    }
    set first [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
    lassign [$first getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${clock}_regs_delay_$count -net_name ${clock}_regs_delay_net_$count
    estimate_parasitics -placement
    incr count
    if {$count > 20} {
      error "$clock: register tree still early after $count delay buffers"
    }
  }
  puts [format "%s: tile pins %.1f ps, tile insertion %.1f ps, registers %.1f ps after %d delay buffers" $clock \
    [mean_arrival $tile_pins] [tile_insertion $clock] [mean_arrival $register_pins] $count]
}
detailed_placement

# EARLY CLOCK PINS
# The core reset register drives every tile's reset input across the die (flat slack 5.6 ps at SS in top
# whole run 3, mostly the tile's own delay cells on that input). Once the register tree sits on the tiles'
# flops, that path loses what the tree gained, so each register in EARLY_CLOCK_PINS gets a driver of its
# own, fed from the net EARLY_CLOCK_LEVELS buffers above its leaf, and buffers are added in front of that
# driver until it is clocked at most EARLY_CLOCK_ADVANCE ps early at the estimate. The skew limit counts
# this register too: one level up with no added buffer took 69 ps, two levels 95 ps, and either made it the
# earliest core flop. Its paths into the top's registers get hold repair below with the rest.
foreach pattern $::env(EARLY_CLOCK_PINS) {
  foreach pin [get_pins $pattern] {
    set pin_name [get_full_name $pin]
    set before [get_property $pin arrival_max_rise]
    set iterm [$block findITerm $pin_name]
    set net [$iterm getNet]
    for {set level 0} {$level <= $::env(EARLY_CLOCK_LEVELS)} {incr level} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "$pin_name: no clock buffer $level levels above its leaf"
      }
      set net [[$driver findITerm A] getNet]
    }
    set name early_clkbuf_[regsub -all {[^A-Za-z0-9]} $pin_name _]
    set flop [$iterm getInst]
    lassign [$flop getLocation] x y
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x [expr {$y + 270}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set added 0
    while {$before - [get_property [get_pins $pin_name] arrival_max_rise] > $::env(EARLY_CLOCK_ADVANCE)} {
      if {$added == 6} {
        error "$pin_name: still more than $::env(EARLY_CLOCK_ADVANCE) ps early after $added buffers"
      }
      insert_buffer -buffer_cell [$::buffer_master getName] -load_pins [get_pins $name/A] \
        -location [list [expr {$x / 1000.0}] [expr {($y + 540) / 1000.0}]] \
        -buffer_name ${name}_delay_$added -net_name ${name}_delay_net_$added
      estimate_parasitics -placement
      incr added
    }
    puts [format "%s: clock arrival %.1f ps, %.1f ps before, on %s from %s with %d buffers in front" $pin_name \
      [get_property [get_pins $pin_name] arrival_max_rise] $before $name [$net getName] $added]
  }
}
detailed_placement

# SRAM CLOCKS
# Each SRAM clock pin gets a driver of its own, beside the pin: a copy of the nearest leaf buffer of the
# register tree of its clock, fed from that leaf's input net, so that it sits at the leaf's level of the
# tree. Hung on the leaf's output instead (top whole runs 2 and 3), the two SRAM pins of a pair and their
# wire loaded that leaf, and its registers' clock pins saw 66.6 ps of slew at TT against 60.
set sram_count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm clock_net
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach buffer [$block getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_${clock_net}\$" [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $pin_x) + abs($by - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $clock_net for [$inst getName]"
  }
  # The driver stands 2 um outside the macro's edge nearest the pin; detailed placement legalizes it.
  set macro [$inst getBBox]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - 2000 - [[$best getMaster] getWidth]}]
  } else {
    set x [expr {[$macro xMax] + 2000}]
  }
  set name sram_clkbuf_$sram_count
  set driver [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$best findITerm A] getNet]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  $driver setLocation $x $pin_y
  $driver setPlacementStatus PLACED
  incr sram_count
  puts [format "%s/clk driven by %s beside it, fed as %s (%.1f um away)" [$inst getName] $name [$best getName] \
    [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement

# SHARP CLOCK EDGES
# The tree builder can hang a register that stands apart at the end of a long wire: in top 16
# gen_receiver[1].u_receiver/beat_valid sat on clkbuf_5_6_0_clk (fanout 22) and read 123.5 ps of clock
# slew at TT at the estimate and 116.8 ps in sign-off, against 60 ps. A buffer inserted beside the pin on
# that same wire (64c7b03) sharpened the edge but put its own delay on top of the long wire's: in top 18
# it made gen_lane[2].u_lane/u_fill/word[22] 74.1 ps later than the mean of the port registers at SS,
# against a port skew of 50 ps. So each register clock pin over CLOCK_PIN_SLEW ps at the slow corner's
# estimate gets, as the SRAM clock pins do, a driver of its own beside it: a copy of the leaf buffer of its
# clock nearest to the register, fed from that leaf's input net, so that the register is clocked at the
# leaf level of the tree like its neighbours. A register clocked more than CLOCK_PIN_LATE ps after the
# mean of its clock's register pins at the estimate gets one too: in top 16
# gen_feeder[3].u_feeder/out_valid, at the end of a long leaf wire, was the latest core flop at SS in flat
# timing, 50.8 ps after the mean of the top's registers.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_property $clock name]
}
# Longest names first, so that ring_clk is not read as clk.
set clock_names [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} $clock_names]
set slow_pins {}
foreach clock [all_clocks] {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {rtf_tile fakeram7_256x32}} {
      lappend pins $pin
    }
  }
  set late [expr {[mean_arrival $pins] + $::env(CLOCK_PIN_LATE)}]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    if {$slew > $::env(CLOCK_PIN_SLEW) || $arrival > $late} {
      lappend slow_pins [list [get_full_name $pin] $slew $arrival]
    }
  }
}
# The step is for a few registers that stand apart. When many pins cross the thresholds, the register tree
# itself has spread, and each copy, fed from a leaf's input net, loads that net and makes the next pin later:
# in the fifth one-command run 250 pins of clk got a driver, after which they read 546 to 819 ps against the
# tree's mean of 567 ps, later the more copies hung on one leaf's input net, and hold repair after global
# routing gave up at -182.3 ps on scan inputs. Stop there instead.
if {[llength $slow_pins] > $::env(CLOCK_PIN_MAX)} {
  set worst [lrange [lsort -real -decreasing -index 2 $slow_pins] 0 4]
  error [format "%d register clock pins %s, more than CLOCK_PIN_MAX (%s): %s. Latest: %s" \
    [llength $slow_pins] \
    "stand over $::env(CLOCK_PIN_SLEW) ps of slew or $::env(CLOCK_PIN_LATE) ps after their clock's mean arrival" \
    $::env(CLOCK_PIN_MAX) "the register tree has spread, which drivers at its leaves do not mend" \
    [join [lmap entry $worst {format "%s %.1f ps" [lindex $entry 0] [lindex $entry 2]}] ", "]]
}
set sharpened 0
foreach entry $slow_pins {
  lassign $entry pin_name slew arrival
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net_name [[$iterm getNet] getName]
  set clock_net ""
  foreach name $clock_names {
    if {[string match *_$name $net_name]} {
      set clock_net $name
      break
    }
  }
  if {$clock_net eq ""} {
    error "$pin_name: its clock net $net_name names none of the clocks $clock_names"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach buffer [$block getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_${clock_net}\$" [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $clock_net for $pin_name"
  }
  set name clock_pin_buf_$sharpened
  set driver [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$best findITerm A] getNet]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  $driver setLocation $x [expr {$y + 270}]
  $driver setPlacementStatus PLACED
  estimate_parasitics -placement
  set pin [get_pins $pin_name]
  puts [format "%s: clock slew %.1f ps and arrival %.1f ps at the estimate on %s; %.1f ps and %.1f ps with %s, a copy of %s fed as it (%.1f um away)" \
    $pin_name $slew $arrival $net_name [get_property $pin slew_max] [get_property $pin arrival_max_rise] $name \
    [$best getName] [expr {$best_distance / 1000.0}]]
  incr sharpened
}
puts "Register clock pins given a driver of their own: $sharpened"
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# As in the tile's flow.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement
check_placement

# SRAM INPUT HOLD
# The SRAM's inputs want more hold margin than the rest (sign-off read 6.6 ps less than the flow with
# only the kit's typical view), so each input below SRAM_HOLD_MARGIN at either corner gets a delay cell
# beside it, round by round, until none is left below.
set sram_inputs {}
foreach pin [get_pins -hierarchical */u_macro/*] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] == 0} {
    lappend sram_inputs $pin
  }
}
set added 0
for {set round 0} {$round < 6} {incr round} {
  set low {}
  foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $::env(SRAM_HOLD_MARGIN)} {
      lappend low $pin
    }
  }
  if {![llength $low]} {
    break
  }
  foreach pin $low {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {[$box xMin] / 1000.0 - 1.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name sram_hold_${added} -net_name sram_hold_net_${added}
    incr added
  }
  estimate_parasitics -placement
}
puts "SRAM inputs: $added delay cells added, [llength $low] inputs left below $::env(SRAM_HOLD_MARGIN) ps of hold slack"
detailed_placement
check_placement

# SUPPLY PINS
global_connect
