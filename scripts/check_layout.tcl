# TARGETS
set targets {
  rtf_tile {utilization 58.0 region core}
  rtf_top {utilization 52.0 region leg}
}
set utilization_below 2.0                  ;# points under the target, final database
set utilization_above 6.0                  ;# points over it, for the area that repair adds
set hold_area_limit 8.0                    ;# percent of standard-cell area
set slvt_share_limit 32.0                  ;# percent of standard cells
set channel_limit 10.0
set crossing_allowance 2.0                 ;# routed length over the channel width
set tile_master rtf_tile

set block_name [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : ""}]
if {![dict exists $targets $block_name]} {
  puts "FAIL CHECK_BLOCK must name one of: [dict keys $targets]"
  exit 1
}
set target [dict get $targets $block_name]
set results build/$block_name/results/asap7/$block_name/base
set placed_odb [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$results/3_place.odb"}]
set final_odb [expr {[info exists ::env(CHECK_FINAL)] ? $::env(CHECK_FINAL) : "$results/6_final.odb"}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/layout_check"}]
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]
file mkdir $out_dir

# REPORTING
set failures 0
proc verdict {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}
proc note {message} {
  puts "     $message"
}
proc area_text {value} {
  return [format "%s um2" [group [format %.0f $value]]]
}
proc group {number} {
  while {[regsub {^(-?\d+)(\d{3})} $number {\1,\2} number]} {}
  return $number
}

# DATABASES
# Each database gets its own dbDatabase, because read_db refuses a second one in the same session.
proc load_block {path} {
  if {![file exists $path]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
proc drop_block {block} {
  odb::dbDatabase_destroy [[$block getChip] getDb]
}
proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}
proc square_microns {block value} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($value) / $dbu / $dbu}]
}

# CELL CLASSES
# Fill, taps and decaps are left out of every count. Tie cells count as standard cells.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {$name eq $::tile_master ? "tile" : "macro"}]
  }
  if {[regexp {^TAPCELL} $name] || [$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[regexp {^DECAP} $name]} {
    return decap
  }
  if {[regexp {^FILLER} $name] || [$master getType] eq "CORE_SPACER"} {
    return fill
  }
  if {[string match CORE* [$master getType]]} {
    return standard
  }
  return unknown
}

proc census {block} {
  set counts [dict create tile 0 macro 0 tap 0 decap 0 fill 0 standard 0 unknown 0]
  set areas [dict create standard 0 macro 0]
  set threshold [dict create L 0 R 0 SL 0]
  set hold [dict create named 0 delay 0 area 0]
  set unknown {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr counts $kind
    set area [expr {[$master getWidth] * [$master getHeight]}]
    switch $kind {
      tile {
        lappend tiles $inst
      }
      macro {
        dict incr areas macro $area
      }
      standard {
        dict incr areas standard $area
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
          lappend unknown "[$inst getName] ([$master getName]) has no threshold suffix"
          continue
        }
        dict incr threshold $flavour

        # Repair names its hold buffers hold<N>, under the module's path in a hierarchical netlist. The
        # HB delay cells count whatever their name, because only hold repair may use them.
        set named [regexp {(^|/)hold\d+$} [$inst getName]]
        if {$named || [regexp {^HB\d} [$master getName]]} {
          dict incr hold [expr {$named ? "named" : "delay"}]
          dict incr hold area $area
        }
      }
      unknown {
        lappend unknown "[$inst getName] ([$master getName], [$master getType]) is of no known class"
      }
    }
  }
  return [dict create counts $counts areas $areas threshold $threshold hold $hold unknown $unknown tiles $tiles]
}

# The leg is the rectangle of the L's core above its inner corner. The core polygon steps at every
# row, so the corner is its lowest point off the sides of the bounding box.
proc utilization_region {block region} {
  set core [$block getCoreArea]
  if {$region eq "core"} {
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  set points [[$block getCoreAreaPolygon] getPoints]
  set corner {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point x] ni [list [$core xMin] [$core xMax]] && [$point y] ni [list [$core yMin] [$core yMax]]} {
      if {![llength $corner] || [$point y] < [lindex $corner 1]} {
        set corner [list [$point x] [$point y]]
      }
    }
  }
  if {![llength $corner]} {
    return {}
  }
  return [list [$core xMin] [lindex $corner 1] [lindex $corner 0] [$core yMax]]
}

# UTILIZATION
# The tile takes its standard cells over its core. The top takes its standard cells and the SRAMs
# over the leg, wherever the cells stand, because the leg is sized that way at floorplan time.
proc measure_utilization {block stage census} {
  set region [utilization_region $block [dict get $::target region]]
  if {![llength $region]} {
    verdict 0 "utilization $stage: the core has no leg to measure"
    return ""
  }
  lassign $region left bottom right top
  set region_area [square_microns $block [expr {($right - $left) * ($top - $bottom)}]]
  set cell_area [square_microns $block [dict get $census areas standard]]
  set macro_area [square_microns $block [dict get $census areas macro]]
  set counts [dict get $census counts]
  set excluded "[group [dict get $counts tap]] taps, [group [dict get $counts fill]] fill and [group [dict get $counts decap]] decaps excluded"
  if {[dict get $::target region] eq "core"} {
    set utilization [expr {100.0 * $cell_area / $region_area}]
    note [format "%s: %.1f%%, %s of standard cells over the %s core (%s)" $stage $utilization \
      [area_text $cell_area] [area_text $region_area] $excluded]
    return $utilization
  }

  set inside 0
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "standard" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      incr inside [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }
  set inside [square_microns $block $inside]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $region_area}]
  note [format "%s: %.1f%%, %s of standard cells and %s of SRAMs over the %s leg (%s)" $stage $utilization \
    [area_text $cell_area] [area_text $macro_area] [area_text $region_area] $excluded]
  note [format "%s: %.0f%% of that cell area stands in the leg, the rest in the strip and margins" $stage \
    [expr {100.0 * $inside / $cell_area}]]
  note [format "%s: standard cells in the leg over the leg less the SRAMs come to %.1f%%" $stage \
    [expr {100.0 * $inside / ($region_area - $macro_area)}]]
  return $utilization
}

# CHANNELS
# Tiles face each other across a channel where their spans overlap and no tile stands between them.
proc tile_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc facing {first second tiles} {
  lassign [tile_box $first] left_a bottom_a right_a top_a
  lassign [tile_box $second] left_b bottom_b right_b top_b
  set low_y [expr {max($bottom_a, $bottom_b)}]
  set high_y [expr {min($top_a, $top_b)}]
  set low_x [expr {max($left_a, $left_b)}]
  set high_x [expr {min($right_a, $right_b)}]
  if {$high_y > $low_y && $left_b >= $right_a} {
    set crossing [list east_west $right_a $low_y $left_b $high_y]
  } elseif {$high_x > $low_x && $bottom_b >= $top_a} {
    set crossing [list north_south $low_x $top_a $high_x $bottom_b]
  } else {
    return {}
  }
  lassign $crossing direction left bottom right top
  foreach other $tiles {
    if {$other eq $first || $other eq $second} {
      continue
    }
    lassign [tile_box $other] other_left other_bottom other_right other_top
    if {$other_left < $right && $other_right > $left && $other_bottom < $top && $other_top > $bottom} {
      return {}
    }
  }
  return $crossing
}

proc check_channels {block stage census} {
  set tiles [dict get $census tiles]
  if {[llength $tiles] < 2} {
    verdict 0 "channels $stage: [llength $tiles] tile instances, nothing to measure"
    return
  }
  set widths {}
  set wide 0
  set channels {}
  foreach first $tiles {
    foreach second $tiles {
      set crossing [facing $first $second $tiles]
      if {![llength $crossing]} {
        continue
      }
      lappend channels $crossing
      lassign $crossing direction left bottom right top
      set width [microns $block [expr {$direction eq "east_west" ? $right - $left : $top - $bottom}]]
      lappend widths $width
      if {$width > $::channel_limit} {
        note [format "%s: channel between %s and %s is %.3f um wide" $stage [$first getName] [$second getName] $width]
        incr wide
      }
    }
  }

  # Where four tiles meet, the square between the channels' ends is channel space too.
  set boxes [lmap channel $channels {lrange $channel 1 end}]
  foreach upright $channels {
    lassign $upright direction left bottom right top
    if {$direction ne "east_west"} {
      continue
    }
    foreach across $channels {
      lassign $across other_direction other_left other_bottom other_right other_top
      if {$other_direction eq "north_south" && ($other_right == $left || $other_left == $right) &&
          ($other_top == $bottom || $other_bottom == $top)} {
        lappend boxes [list $left $other_bottom $right $other_top]
      }
    }
  }
  set boxes [lsort -unique $boxes]

  set intruders {}
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "tile" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $boxes {
      lassign $channel left bottom right top
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
        break
      }
    }
  }
  foreach intruder [lrange $intruders 0 9] {
    note "$stage: $intruder stands in a channel"
  }
  if {![llength $widths]} {
    verdict 0 "channels $stage: no two tiles face each other"
    return
  }
  verdict [expr {!$wide && ![llength $intruders]}] [format \
    "channels %s: %d channels from %.3f to %.3f um wide (limit %.1f), %d over, %d instances in them or their crossings" \
    $stage [llength $widths] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] \
    $::channel_limit $wide [llength $intruders]]
}

# HOLD BUFFERS AND SLVT
proc check_cells {block stage census} {
  set hold [dict get $census hold]
  set cell_area [dict get $census areas standard]
  set share [expr {$cell_area ? 100.0 * [dict get $hold area] / $cell_area : 0.0}]
  verdict [expr {$cell_area > 0 && $share < $::hold_area_limit}] [format \
    "hold buffers %s: %.2f%% of standard-cell area (limit under %.0f%%), %s um2 in %s named hold<N> and %s other HB cells" \
    $stage $share $::hold_area_limit [format %.1f [square_microns $block [dict get $hold area]]] \
    [group [dict get $hold named]] [group [dict get $hold delay]]]

  set threshold [dict get $census threshold]
  set count [expr {[dict get $threshold L] + [dict get $threshold R] + [dict get $threshold SL]}]
  set share [expr {$count ? 100.0 * [dict get $threshold SL] / $count : 0.0}]
  verdict [expr {$count > 0 && $share <= $::slvt_share_limit}] [format \
    "SLVT %s: %.2f%% of %s standard cells without fill, taps and decaps (limit %.0f%%), LVT %s, RVT %s, SLVT %s" \
    $stage $share [group $count] $::slvt_share_limit [group [dict get $threshold L]] \
    [group [dict get $threshold R]] [group [dict get $threshold SL]]]
}

# TILE-TO-TILE NETS
proc pin_shape {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
  }
  set box [$iterm getBBox]
  return [list $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Tile inputs behind repeaters
proc repeated_loads {net path} {
  set found {}
  if {[llength $path] > 20} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] eq "tile"} {
      if {[llength $path] && [$iterm isInputSignal]} {
        lappend found [list $iterm $path]
      }
    } elseif {[$iterm isInputSignal] && [is_repeater $inst] && $inst ni $path} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[repeated_loads [$output getNet] [concat $path [list $inst]]]
        }
      }
    }
  }
  return $found
}

# Wire items from the decoder: segments and vias with their layers, patches at their anchor point, and
# anything the check cannot place. The Tcl interface returns no offsets for a patch (RECT), so a
# patch is judged by the point it hangs on.
proc wire_items {block wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer ""
  set last {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION ||
        $opcode == $::odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_VWIRE} {
      lappend items [list odd "virtual wire"]
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last] && $point ne $last} {
        lassign $last x1 y1
        lassign $point x2 y2
        if {$x1 != $x2 && $y1 != $y2} {
          lappend items [list odd "diagonal segment on $layer"]
        } else {
          lappend items [list segment $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                                             [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
        }
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set point [lrange [$decoder getPoint] 0 1]
      if {![llength $last]} {
        set last $point
      }
      lappend items [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$last]
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      if {[llength $last]} {
        lappend items [list patch $layer {*}$last]
      } else {
        lappend items [list odd "patch with no anchor"]
      }
    } elseif {$opcode ni [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE]} {
      lappend items [list odd "opcode $opcode"]
    }
  }
  rename $decoder ""
  return $items
}

# Judge one routed crossing. The line is the pin layer at the pin coordinate, and it must cover the
# channel from tile edge to tile edge. Any other item inside the channel is a jog or a layer change.
proc judge_wire {block net crossing layer coordinate} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list unrouted 0.0]
  }
  lassign $crossing direction left bottom right top
  set along [expr {$direction eq "east_west" ? {0 2} : {1 3}}]
  set across [expr {$direction eq "east_west" ? 1 : 0}]
  set low [expr {$direction eq "east_west" ? $left : $bottom}]
  set high [expr {$direction eq "east_west" ? $right : $top}]
  set length 0
  set covered {}
  set faults {}
  foreach item [wire_items $block $wire] {
    set kind [lindex $item 0]
    switch $kind {
      odd {
        lappend faults "unparsed ([lindex $item 1])"
        continue
      }
      segment {
        lassign $item kind item_layer x1 y1 x2 y2
        incr length [expr {$x2 - $x1 + $y2 - $y1}]
        set box [list $x1 $y1 $x2 $y2]
      }
      via {
        lassign $item kind bottom_layer top_layer x y
        set box [list $x $y $x $y]
        set item_layer via
      }
      patch {
        lassign $item kind item_layer x y
        set box [list $x $y $x $y]
      }
    }
    lassign $box x1 y1 x2 y2
    set inside [expr {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top}]
    set on_line [expr {$item_layer eq $layer && [lindex $box $across] == $coordinate &&
                       [lindex $box [expr {$across + 2}]] == $coordinate}]
    if {$kind eq "segment" && $on_line} {
      lappend covered [list [lindex $box [lindex $along 0]] [lindex $box [lindex $along 1]]]
    } elseif {$inside} {
      lappend faults [expr {$item_layer eq $layer ? "jog" : "layer change"}]
    }
  }

  set reach $low
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span start end
    if {$start <= $reach && $end > $reach} {
      set reach $end
    }
  }
  if {$reach < $high} {
    lappend faults "not straight across"
  }
  set excess [expr {[microns $block $length] - [microns $block [expr {$high - $low}]] - $::crossing_allowance}]
  if {$excess > 1e-9} {
    lappend faults "too long"
  }
  return [list [lsort -unique $faults] [microns $block $length]]
}

proc check_tile_nets {block stage census routed} {
  set tiles [dict get $census tiles]
  if {[llength $tiles] < 2} {
    verdict 0 "tile-to-tile nets $stage: [llength $tiles] tile instances, nothing to measure"
    return
  }
  # Nets and buffered links
  set table [open $::out_dir/${::block_name}_${stage}_tile_nets.txt w]
  set nets {}
  set buffered {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set tile_iterms {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[cell_kind [[$iterm getInst] getMaster]] eq "tile"} {
        lappend tile_iterms $iterm
      } else {
        incr others
      }
    }
    if {[llength $tile_iterms] >= 2 && !$others && ![llength [$net getBTerms]]} {
      lappend nets [list $net $tile_iterms]
    }
    foreach iterm $tile_iterms {
      if {[$iterm isOutputSignal]} {
        foreach load [repeated_loads $net {}] {
          lassign $load sink path
          lappend buffered [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [[$sink getInst] getName]/[[$sink getMTerm] getName] [llength $path]]
        }
      }
    }
  }

  # Facing pins
  set apart {}
  set faults {}
  set faulty 0
  set lengths {}
  set directions [dict create east_west 0 north_south 0]
  set unrouted 0
  foreach entry $nets {
    lassign $entry net tile_iterms
    set name [$net getName]
    if {[llength $tile_iterms] != 2} {
      lappend apart "$name joins [llength $tile_iterms] tile pins"
      puts $table "$name pins [llength $tile_iterms] tile pins"
      continue
    }
    lassign $tile_iterms first second
    set crossing [facing [$first getInst] [$second getInst] $tiles]
    if {![llength $crossing]} {
      lassign $tile_iterms second first
      set crossing [facing [$first getInst] [$second getInst] $tiles]
    }
    set pins "[[$first getInst] getName]/[[$first getMTerm] getName] [[$second getInst] getName]/[[$second getMTerm] getName]"
    if {![llength $crossing]} {
      lappend apart "$name: $pins are on tiles that do not face each other"
      puts $table "$name pins $pins tiles apart"
      continue
    }
    lassign $crossing direction left bottom right top
    dict incr directions $direction
    lassign [pin_shape $first] first_layers first_box
    lassign [pin_shape $second] second_layers second_box
    if {$direction eq "east_west"} {
      set first_coordinate [expr {([lindex $first_box 1] + [lindex $first_box 3]) / 2}]
      set second_coordinate [expr {([lindex $second_box 1] + [lindex $second_box 3]) / 2}]
      set on_edges [expr {[lindex $first_box 2] == $left && [lindex $second_box 0] == $right}]
    } else {
      set first_coordinate [expr {([lindex $first_box 0] + [lindex $first_box 2]) / 2}]
      set second_coordinate [expr {([lindex $second_box 0] + [lindex $second_box 2]) / 2}]
      set on_edges [expr {[lindex $first_box 3] == $bottom && [lindex $second_box 1] == $top}]
    }
    set width [microns $block [expr {$direction eq "east_west" ? $right - $left : $top - $bottom}]]
    set pin_text [format "%s %s %.3f / %s %.3f" $direction [join $first_layers +] \
      [microns $block $first_coordinate] [join $second_layers +] [microns $block $second_coordinate]]
    if {[llength $first_layers] != 1 || $first_layers ne $second_layers || $first_coordinate != $second_coordinate || !$on_edges} {
      lappend apart "$name: $pins at $pin_text[expr {$on_edges ? "" : ", not on the facing edges"}]"
      puts $table "$name pins $pins $pin_text apart"
      continue
    }
    if {!$routed} {
      puts $table [format "%s pins %s %s channel %.3f" $name $pins $pin_text $width]
      continue
    }

    # Routed wire
    lassign [judge_wire $block $net $crossing $first_layers $first_coordinate] net_faults length
    if {$net_faults eq "unrouted"} {
      incr unrouted
      lappend faults "$name is not routed"
      puts $table [format "%s pins %s %s channel %.3f unrouted" $name $pins $pin_text $width]
      continue
    }
    lappend lengths [list [expr {$length - $width}] $name $length $width]
    if {[llength $net_faults]} {
      incr faulty
      lappend faults [format "%s: %s (routed %.3f um over a %.3f um channel)" $name [join $net_faults ", "] $length $width]
    }
    puts $table [format "%s pins %s %s channel %.3f routed %.3f %s" $name $pins $pin_text $width $length \
      [expr {[llength $net_faults] ? [join $net_faults ", "] : "straight"}]]
  }

  puts $table "\nbuffered tile links"
  foreach link $buffered {
    lassign $link source sink repeaters
    puts $table "$source -> $sink through $repeaters repeaters"
  }
  close $table

  # Report
  set count [llength $nets]
  if {!$count} {
    verdict 0 "tile-to-tile nets $stage: none found"
    return
  }
  foreach line [lrange $apart 0 9] {
    note "$stage: $line"
  }
  verdict [expr {![llength $apart]}] [format \
    "tile-to-tile pins %s: %s nets (%s east-west, %s north-south), %d not facing on one layer and coordinate" \
    $stage [group $count] [group [dict get $directions east_west]] [group [dict get $directions north_south]] [llength $apart]]
  note "$stage: [llength $buffered] tile links pass through repeaters at the top and are not tile-to-tile nets"
  foreach link [lrange $buffered 0 4] {
    lassign $link source sink repeaters
    note "$stage:   $source -> $sink through $repeaters repeaters"
  }

  if {!$routed} {
    return [llength $buffered]
  }
  if {![llength $lengths]} {
    verdict 0 "tile-to-tile routes $stage: no tile-to-tile net has a routed wire"
    return [llength $buffered]
  }
  foreach line [lrange $faults 0 9] {
    note "$stage: $line"
  }
  foreach worst [lrange [lsort -real -decreasing -index 0 $lengths] 0 2] {
    lassign $worst excess name length width
    note [format "%s: longest over its channel %s, %.3f um over %.3f um" $stage $name $length $width]
  }
  verdict [expr {![llength $faults]}] [format \
    "tile-to-tile routes %s: %s of %s straight on the pin layer within channel + %.1f um, %d faulty, %d unrouted" \
    $stage [group [expr {[llength $lengths] - $faulty}]] [group [expr {[llength $lengths] + $unrouted}]] \
    $::crossing_allowance $faulty $unrouted]
  note "$stage: per-net figures in $::out_dir/${::block_name}_${stage}_tile_nets.txt"
  return [llength $buffered]
}

# ALL CHECKS
proc check_classes {stage census} {
  foreach line [lrange [dict get $census unknown] 0 9] {
    note "$stage: $line"
  }
  verdict [expr {![llength [dict get $census unknown]]}] \
    "cell classes $stage: [llength [dict get $census unknown]] instances not classified"
}

proc check_stage {block stage routed} {
  set census [census $block]
  check_classes $stage $census
  check_cells $block $stage $census
  if {[dict get $::target region] eq "leg"} {
    check_channels $block $stage $census
    check_tile_nets $block $stage $census $routed
  }
  return [measure_utilization $block $stage $census]
}

proc judge_utilization {final placed} {
  if {$final eq ""} {
    return
  }
  set goal [dict get $::target utilization]
  set low [expr {$goal - $::utilization_below}]
  set high [expr {$goal + $::utilization_above}]
  verdict [expr {$final >= $low && $final <= $high}] [format \
    "utilization %s final %.1f%% (placed %s), target %.0f%%, accepted from %.1f to %.1f%%" \
    $::block_name $final [expr {$placed eq "" ? "not measured" : [format %.1f%% $placed]}] $goal $low $high]
}

# SELF-TEST
# Each case reads a scratch copy of the placed database, damages it in memory and expects the named
# check to fail. Nothing is written back.
if {$self_test} {
  set missed {}
  proc expect_failure {label body} {
    set block [load_block $::placed_odb]
    set census [census $block]
    puts "--- $label"
    set before $::failures
    eval $body
    if {$::failures > $before} {
      puts "caught: $label"
    } else {
      puts "MISSED: $label"
      lappend ::missed $label
    }
    drop_block $block
  }
  proc expect_pass {label body} {
    set block [load_block $::placed_odb]
    set census [census $block]
    puts "--- $label"
    set before $::failures
    eval $body
    if {$::failures > $before} {
      puts "MISSED: $label fails on the undamaged copy, so its failures prove nothing"
      lappend ::missed $label
    }
    drop_block $block
  }
  proc expect_links {label count body} {
    set block [load_block $::placed_odb]
    set census [census $block]
    puts "--- $label"
    set found [eval $body]
    if {$found == $count} {
      puts "listed: $label"
    } else {
      puts "MISSED: $label, $found buffered links listed instead of $count"
      lappend ::missed $label
    }
    drop_block $block
  }
  proc standard_insts {block} {
    return [lmap inst [$block getInsts] {expr {[cell_kind [$inst getMaster]] eq "standard" ? $inst : [continue]}}]
  }
  proc add_cells {block master_name prefix area} {
    set db [[$block getChip] getDb]
    set master [$db findMaster $master_name]
    set count [expr {int(ceil($area / double([$master getWidth] * [$master getHeight])))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master $prefix$index
    }
    return $count
  }
  proc utilization_area {block points} {
    lassign [utilization_region $block [dict get $::target region]] left bottom right top
    return [expr {$points / 100.0 * ($right - $left) * ($top - $bottom)}]
  }

  # Straight wires from pin centre to pin centre stand in for the router on the placed copy.
  proc tile_crossings {block census} {
    set tiles [dict get $census tiles]
    set crossings {}
    foreach entry [lsort -index 0 [lmap net [$block getNets] {list [$net getName] $net}]] {
      set net [lindex $entry 1]
      set tile_iterms [lmap iterm [$net getITerms] {
        expr {[cell_kind [[$iterm getInst] getMaster]] eq "tile" ? $iterm : [continue]}}]
      if {[llength $tile_iterms] != 2 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        continue
      }
      lassign $tile_iterms first second
      set crossing [facing [$first getInst] [$second getInst] $tiles]
      if {![llength $crossing]} {
        lassign $tile_iterms second first
        set crossing [facing [$first getInst] [$second getInst] $tiles]
      }
      if {![llength $crossing]} {
        continue
      }
      lassign [pin_shape $first] layers first_box
      lassign [pin_shape $second] layers second_box
      lassign $first_box x1 y1 x2 y2
      lassign $second_box x3 y3 x4 y4
      lappend crossings [list $net [lindex $crossing 0] [lindex $layers 0] \
        [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {($x3 + $x4) / 2}] [expr {($y3 + $y4) / 2}] \
        [lrange $crossing 1 end]]
    }
    return $crossings
  }
  proc encode_wire {block net layer_name points} {
    set tech [[[$block getChip] getDb] getTech]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    foreach point $points {
      if {[string match via:* $point]} {
        $encoder addTechVia [via_between $tech {*}[split [string range $point 4 end] -]]
      } else {
        $encoder addPoint {*}$point
      }
    }
    $encoder end
    rename $encoder ""
  }
  proc via_between {tech lower upper} {
    foreach via [$tech getVias] {
      if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
        return $via
      }
    }
    error "no via from $lower to $upper"
  }
  proc route_straight {block census} {
    set crossings [tile_crossings $block $census]
    foreach crossing $crossings {
      lassign $crossing net direction layer x1 y1 x2 y2
      encode_wire $block $net $layer [list [list $x1 $y1] [list $x2 $y2]]
    }
    return $crossings
  }
  proc first_crossing {crossings direction} {
    foreach crossing $crossings {
      if {[lindex $crossing 1] eq $direction} {
        return $crossing
      }
    }
  }

  puts "Self-test of $block_name on scratch copies of $placed_odb, which stand in for the final database"

  # Utilization and cells

  expect_pass "utilization and cells on the undamaged copy" {
    check_cells $block scratch $census
    judge_utilization [measure_utilization $block scratch $census] ""
  }
  expect_failure "utilization 7 points over its target" {
    set current [measure_utilization $block scratch $census]
    set area [utilization_area $block [expr {[dict get $::target utilization] + 7.0 - $current}]]
    note "[add_cells $block BUFx16f_ASAP7_75t_L filler_buffer $area] BUFx16f cells added"
    judge_utilization [measure_utilization $block scratch [census $block]] $current
  }
  expect_failure "utilization 3 points under its target" {
    set current [measure_utilization $block scratch $census]
    set area [utilization_area $block [expr {$current - [dict get $::target utilization] + 3.0}]]
    set removed 0
    foreach inst [standard_insts $block] {
      if {$area <= 0} {
        break
      }
      set area [expr {$area - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      odb::dbInst_destroy $inst
      incr removed
    }
    note "$removed standard cells removed"
    judge_utilization [measure_utilization $block scratch [census $block]] $current
  }
  expect_failure "hold buffers named hold<N> over 8% of cell area" {
    set area [expr {0.09 * [dict get $census areas standard]}]
    note "[add_cells $block BUFx4f_ASAP7_75t_R hold $area] BUFx4f cells named hold<N> added"
    check_cells $block scratch [census $block]
  }
  expect_failure "HB delay cells over 8% of cell area" {
    set area [expr {0.09 * [dict get $census areas standard]}]
    note "[add_cells $block HB4xp67_ASAP7_75t_R delay_cell $area] HB4xp67 cells added"
    check_cells $block scratch [census $block]
  }
  expect_failure "SLVT share over 32%" {
    set db [[$block getChip] getDb]
    set needed [expr {int(0.35 * [dict get $census counts standard])}]
    set swapped 0
    foreach inst [standard_insts $block] {
      if {$swapped >= $needed} {
        break
      }
      set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
      if {$twin ne "NULL" && $twin ne [$inst getMaster] && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    note "$swapped cells swapped to SLVT"
    check_cells $block scratch [census $block]
  }
  expect_failure "an instance that is not classified" {
    set db [[$block getChip] getDb]
    set lib [lindex [$db getLibs] 0]
    set master [odb::dbMaster_create $lib odd_pad]
    $master setType PAD
    $master setWidth 540
    $master setHeight 270
    $master setFrozen
    odb::dbInst_create $block $master odd_pad_0
    check_classes scratch [census $block]
  }

  # Channels and tile-to-tile nets
  if {[dict get $target region] eq "leg"} {
    expect_pass "channels and tile pins on the undamaged copy" {
      check_channels $block scratch $census
      check_tile_nets $block scratch $census 0
    }
    expect_failure "a tap cell in a channel" {
      set tiles [lsort [lmap tile [dict get $census tiles] {$tile getName}]]
      set first [$block findInst [lindex $tiles 0]]
      set second [$block findInst [lindex $tiles 1]]
      lassign [facing $first $second [dict get $census tiles]] direction left bottom right top
      if {$direction eq ""} {
        lassign [facing $second $first [dict get $census tiles]] direction left bottom right top
      }
      set tap [odb::dbInst_create $block [[[$block getChip] getDb] findMaster TAPCELL_ASAP7_75t_L] channel_tap]
      $tap setLocation [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
      $tap setPlacementStatus PLACED
      note "channel_tap placed between [$first getName] and [$second getName]"
      check_channels $block scratch [census $block]
    }
    expect_failure "a tap cell where four tiles meet" {
      lassign [tile_box [$block findInst u_tile_c0_r0]] left_0 bottom_0 right_0 top_0
      lassign [tile_box [$block findInst u_tile_c1_r1]] left_1 bottom_1 right_1 top_1
      set tap [odb::dbInst_create $block [[[$block getChip] getDb] findMaster TAPCELL_ASAP7_75t_L] crossing_tap]
      $tap setLocation [expr {($right_0 + $left_1) / 2}] [expr {($top_1 + $bottom_0) / 2}]
      $tap setPlacementStatus PLACED
      note "crossing_tap placed between columns 0 and 1 and rows 0 and 1"
      check_channels $block scratch [census $block]
    }
    expect_failure "a channel 6 um wider" {
      set tile [$block findInst u_tile_c3_r0]
      lassign [$tile getLocation] x y
      $tile setPlacementStatus PLACED
      $tile setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
      note "u_tile_c3_r0 moved 6 um east"
      check_channels $block scratch [census $block]
    }
    expect_failure "two tile pins exchanged between nets" {
      set crossing [first_crossing [tile_crossings $block $census] east_west]
      set net [lindex $crossing 0]
      set sink [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set inst [$sink getInst]
      set name [[$sink getMTerm] getName]
      regexp {^(.*)\[(\d+)\]$} $name -> bus bit
      set other [$inst findITerm "$bus\[[expr {$bit ^ 1}]\]"]
      set other_net [$other getNet]
      $sink disconnect
      $other disconnect
      $sink connect $other_net
      $other connect $net
      note "[$inst getName]/$name and its neighbour bit exchanged nets"
      check_tile_nets $block scratch [census $block] 0
    }
    expect_links "a buffer on one tile-to-tile net" 1 {
      lassign [first_crossing [tile_crossings $block $census] east_west] net
      set sink [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set buffer [odb::dbInst_create $block [[[$block getChip] getDb] findMaster BUFx2_ASAP7_75t_L] link_buffer]
      set buffered_net [odb::dbNet_create $block link_buffered]
      $sink disconnect
      $sink connect $buffered_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered_net
      note "link_buffer inserted before [[$sink getInst] getName]/[[$sink getMTerm] getName]"
      check_tile_nets $block scratch [census $block] 0
    }
    expect_pass "straight wires on every tile-to-tile net" {
      note "[llength [route_straight $block $census]] nets given a straight wire"
      check_tile_nets $block routed $census 1
    }
    expect_failure "a jog of two tracks in the channel" {
      set crossings [route_straight $block $census]
      lassign [first_crossing $crossings east_west] net direction layer x1 y1 x2 y2
      set tech_layer [[[[$block getChip] getDb] getTech] findLayer $layer]
      set step [expr {2 * [$tech_layer getPitch]}]
      set middle [expr {($x1 + $x2) / 2}]
      encode_wire $block $net $layer [list [list $x1 $y1] [list $middle $y1] [list $middle [expr {$y1 + $step}]] \
        [list [expr {$middle + $step}] [expr {$y1 + $step}]] [list [expr {$middle + $step}] $y1] [list $x2 $y2]]
      note "[$net getName] jogs in its channel"
      check_tile_nets $block routed $census 1
    }
    expect_failure "a layer change in the channel" {
      set crossings [route_straight $block $census]
      lassign [first_crossing $crossings north_south] net direction layer x1 y1 x2 y2
      set cut [[[[[$block getChip] getDb] getTech] findLayer $layer] getUpperLayer]
      set upper [[$cut getUpperLayer] getName]
      set step [expr {($y2 - $y1) / 3}]
      encode_wire $block $net $layer [list [list $x1 $y1] [list $x1 [expr {$y1 + $step}]] via:$layer-$upper \
        [list $x1 [expr {$y1 + 2 * $step}]] via:$layer-$upper [list $x2 $y2]]
      note "[$net getName] goes up to $upper in its channel"
      check_tile_nets $block routed $census 1
    }
    expect_failure "a route 3 um longer than its crossing" {
      set crossings [route_straight $block $census]
      lassign [first_crossing $crossings east_west] net direction layer x1 y1 x2 y2
      set start [expr {min($x1, $x2) - 3 * [$block getDbUnitsPerMicron]}]
      encode_wire $block $net $layer [list [list $start $y1] [list [expr {max($x1, $x2)}] $y1]]
      note "[$net getName] starts 3 um inside its west tile"
      check_tile_nets $block routed $census 1
    }
    expect_failure "a tile-to-tile net left unrouted" {
      set crossings [route_straight $block $census]
      set net [lindex [first_crossing $crossings north_south] 0]
      odb::dbWire_destroy [$net getWire]
      note "[$net getName] loses its wire"
      check_tile_nets $block routed $census 1
    }
  }

  if {[llength $missed]} {
    puts "self-test $block_name: [llength $missed] cases missed: [join $missed {; }]"
    exit 1
  }
  puts "self-test $block_name: every damaged copy failed its check"
  exit 0
}

# MEASURE
puts "Layout checks of $block_name"
set placed [load_block $placed_odb]
set placed_utilization ""
if {$placed eq ""} {
  verdict 0 "placed database $placed_odb is missing"
} else {
  set placed_utilization [check_stage $placed placed 0]
}
set final [load_block $final_odb]
if {$final eq ""} {
  verdict 0 "final database $final_odb is missing, so the final figures are not measured"
} else {
  judge_utilization [check_stage $final final 1] $placed_utilization
}

if {$failures} {
  puts "check_layout $block_name: $failures failed"
  exit 1
}
puts "check_layout $block_name: passed"
