# CHANNELS
# The core grid leaves M5 and M6 stubs, and their vias, in the channels between tiles. They feed nothing,
# since the tiles block those layers, and they stand on the tracks that the tile-to-tile nets cross on.
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rtf_tile"} {
    lappend tiles [$inst getBBox]
  }
}
set array_x0 [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
set array_y0 [tcl::mathfunc::min {*}[lmap box $tiles {$box yMin}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
set array_y1 [tcl::mathfunc::max {*}[lmap box $tiles {$box yMax}]]

proc inside_tile {x y tiles} {
  foreach box $tiles {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# A shape whose centre lies in a channel is removed. A strap that runs on out of the array (an M5 strap
# along a column channel into the strip and the south margin, an M6 strap along the row channel into the
# west and east margins) keeps its pieces outside the array, which feed the rows of the margins and the
# strip; only vias are removed whole.
set removed 0
set clipped 0
set doomed {}
set pieces {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {[lsearch -regexp $layers {^M[2-6]$}] < 0} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $array_x0 || $x > $array_x1 || $y < $array_y0 || $y > $array_y1} {
        continue
      }
      if {[inside_tile $x $y $tiles]} {
        continue
      }
      lappend doomed $box
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      set kept {}
      if {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        if {[$box yMin] < $array_y0} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] $array_y0]
        }
        if {[$box yMax] > $array_y1} {
          lappend kept [list [$box xMin] $array_y1 [$box xMax] [$box yMax]]
        }
      } else {
        if {[$box xMin] < $array_x0} {
          lappend kept [list [$box xMin] [$box yMin] $array_x0 [$box yMax]]
        }
        if {[$box xMax] > $array_x1} {
          lappend kept [list $array_x1 [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach piece $kept {
        lappend pieces [list $swire $layer $type {*}$piece]
      }
    }
  }
}
foreach box $doomed {
  odb::dbSBox_destroy $box
  incr removed
}
foreach piece $pieces {
  lassign $piece swire layer type x0 y0 x1 y1
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
  incr clipped
}
utl::info FLW 913 "Removed $removed supply shapes on M2 to M6 from the channels and kept $clipped pieces outside the array."
