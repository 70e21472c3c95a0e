# CORRIDORS
# Over a tile the top has only M7, which runs north-south, so a net that must cross the array has to run
# in the margins, the strip or the channels. Global routing does not find those detours by itself: it
# reroutes a congested segment only near its straight line, and a segment laid across a tile stays there
# with its overflow. Here the cells at the ends of such segments are put where the straight lines run in
# a corridor, and held there through global placement (scan.tcl releases them for legalisation):
# - The ring's two pass stages (u_ring_pass), which carry the ring from the north row's west end to the
#   south row's east end: the registers at the strip's west end, the gates that drive the south row's
#   ring input at its east end, so that the ring runs up the west margin, along the strip and down the
#   east margin.
# - The tie cells of the south tiles' pins in the row channel, which placement put in the south margin
#   under each tile: at the row channel's mouth in the west or east margin, whichever is nearer.
# - The south tiles' copies of the broadcast inputs (rst_n, ring_rst_n, cfg_clear_n, scan_en), whose pins
#   also lie in the row channel: a buffer at each mouth drives the two tiles on its side along the channel.
global south_top array_middle west_x east_x channel_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtf_tile"} {
    lappend tiles $inst
  }
}
set array_x0 [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
set array_x1 [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
set array_y0 [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
set array_y1 [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
set south_top [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
set north_bottom [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
set array_middle [expr {($array_x0 + $array_x1) / 2}]

set west_x [expr {([$core xMin] + $array_x0) / 2}]
set east_x [expr {($array_x1 + [$core xMax]) / 2}]
set channel_y [expr {($south_top + $north_bottom) / 2}]
set strip_y [expr {$array_y1 + 3 * $dbu}]
set ::corridor_cells {}

proc corridor_hold {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus FIRM
  lappend ::corridor_cells [$inst getName]
}

# A pin of a south tile on its north edge, in the row channel.
proc corridor_channel_pin {iterm south_top} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "rtf_tile" || [[$inst getBBox] yMax] != $south_top} {
    return 0
  }
  return [expr {[[$iterm getBBox] yMax] > $south_top - 1000}]
}

# Ring pass stages
# Both register stages sit together at the strip's west end, so that the top's ring_clk tree has no
# branch to a far corner; the gates after the output stage, which drive the south row's ring input,
# sit at the strip's east end and act as its repeaters.
set ring_cells 0
set ring_drivers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_ring_pass/* $name]} {
    continue
  }
  if {[$inst findITerm SI] ne "NULL"} {
    corridor_hold $inst $west_x $strip_y
    incr ring_cells
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "rtf_tile"} {
        corridor_hold $inst $east_x $strip_y
        incr ring_drivers
        break
      }
    }
  }
}
if {$ring_cells != 34 || $ring_drivers != 17} {
  error "expected 34 ring pass registers and 17 drivers of the south row's ring input, found $ring_cells and $ring_drivers"
}

# Tie cells
# A tie cell of a tile pin in the row channel goes to the channel's mouth in the west or east margin,
# whichever is nearer. Every other one is held 2 um outside the tile edge that carries its pin, level
# with the pin, since the margins keep the top's logic out (MARGINS below) and would otherwise push the
# ties away from their pins.
set ties 0
set edge_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set tile [$load getInst]
      if {[[$tile getMaster] getName] ne "rtf_tile"} {
        continue
      }
      if {[corridor_channel_pin $load $south_top]} {
        set x [expr {[[$load getBBox] xMin] < $array_middle ? $west_x : $east_x}]
        corridor_hold $inst $x $channel_y
        incr ties
        break
      }
      set pin [$load getBBox]
      set box [$tile getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin xMin] <= [$box xMin]} {
        set x [expr {[$box xMin] - 2 * $dbu}]
      } elseif {[$pin xMax] >= [$box xMax]} {
        set x [expr {[$box xMax] + 2 * $dbu}]
      } elseif {[$pin yMin] <= [$box yMin]} {
        set y [expr {[$box yMin] - 2 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 2 * $dbu}]
      }
      corridor_hold $inst $x $y
      incr edge_ties
      break
    }
  }
}

# Broadcast buffers
# Timing-driven placement first strips every buffer from the netlist (remove_buffers), so the buffers
# are made right after that, by a wrapper, or here when placement is not timing-driven.
proc corridor_buffers {} {
  global south_top array_middle west_x east_x channel_y
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffers 0
  foreach net [$block getNets] {
    set sides [dict create]
    foreach iterm [$net getITerms] {
      if {![corridor_channel_pin $iterm $south_top]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {rst_n ring_rst_n cfg_clear_n scan_en}} {
        continue
      }
      dict lappend sides [expr {[[$iterm getBBox] xMin] < $array_middle ? "west" : "east"}] $iterm
    }
    dict for {side loads} $sides {
      set pin [[[lindex $loads 0] getMTerm] getName]
      set buffer [odb::dbInst_create $block $buffer_master "row_${pin}_${side}"]
      set row_net [odb::dbNet_create $block "row_${pin}_${side}_net"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $row_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $row_net
      corridor_hold $buffer [expr {$side eq "west" ? $west_x : $east_x}] [expr {$channel_y + 300}]
      incr buffers
    }
  }
  if {$buffers != 8} {
    error "expected 8 row-channel buffers (4 inputs, 2 sides), made $buffers"
  }
  global_connect
  utl::info FLW 916 "Corridors: $buffers row-channel buffers held."
}

if {$::env(GPL_TIMING_DRIVEN)} {
  rename remove_buffers corridor_remove_buffers
  proc remove_buffers {args} {
    corridor_remove_buffers {*}$args
    corridor_buffers
  }
} else {
  corridor_buffers
}

global_connect
utl::info FLW 915 "Corridors: $ring_cells ring pass registers, $ring_drivers ring drivers, $ties channel and $edge_ties edge tie cells held."

# MARGINS
# The south row's result and ring buses climb the west margin to the leg, beside the north-west tile's own
# pins. Placement had filled that margin with the south row's result receiver, whose wiring then left the
# routers short of tracks there. Global placement keeps the top's logic out of the west and south margins,
# under blockages at 5% density that scan.tcl removes again after it, since legalization would refuse the
# held ties any place inside them.
set um [expr {1.0 / $dbu}]
set core_x0 [expr {[$core xMin] * $um}]
set core_y0 [expr {[$core yMin] * $um}]
set ::margin_regions [list \
  [list $core_x0 [expr {$array_y0 * $um}] [expr {$array_x0 * $um}] [expr {$south_top * $um}]] \
  [list $core_x0 [expr {$north_bottom * $um}] [expr {$array_x0 * $um}] [expr {$array_y1 * $um}]] \
  [list $core_x0 $core_y0 [expr {[$core xMax] * $um}] [expr {$array_y0 * $um}]]]
foreach region $::margin_regions {
  create_blockage -region $region -max_density 5
}
