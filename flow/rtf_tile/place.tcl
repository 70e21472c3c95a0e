# CELL GRID
# Global placement starts from a seed rather than a fence. The grid cells' logic is spread over slots of
# four columns, the north half of the rows (rounded down) in a north band and the rest in a south band,
# row 0 at the north edge. The row stage sits on the central spine at its row, and the peak search,
# result hop and configuration node in the middle band, beside the result and ring pins. Nothing is held
# in place.
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_pattern {^g_row\\\[(\d+)\\\]\.g_column\\\[(\d+)\\\]\.u_cell/}
set spine_pattern {^u_row_stage/g_row\\\[(\d+)\\\]\.}
set middle_pattern {^(u_readout|u_result_hop|u_config)/}

set rows 0
foreach inst [$block getInsts] {
  if {[regexp $cell_pattern [$inst getName] -> row column]} {
    set rows [expr {max($rows, $row + 1)}]
  }
}
if {$rows == 0} {
  error "no grid cell instances match $cell_pattern"
}

set north_rows [expr {$rows / 2}]
set middle_height [expr {0.2 * [$core dy]}]
set slot_height [expr {([$core dy] - $middle_height) / $rows}]
set spine_width [expr {0.1 * [$core dx]}]
set slot_width [expr {([$core dx] - $spine_width) / 4}]
set spine_left [expr {[$core xMin] + 2 * $slot_width}]
set middle_bottom [expr {[$core yMax] - $north_rows * $slot_height - $middle_height}]

expr {srand(1)}
set seeded 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $cell_pattern $name -> row column]} {
    set left [expr {[$core xMin] + $column * $slot_width + ($column >= 2 ? $spine_width : 0)}]
    set x [expr {$left + rand() * $slot_width}]
  } elseif {[regexp $spine_pattern $name -> row]} {
    set x [expr {$spine_left + rand() * $spine_width}]
  } elseif {[regexp $middle_pattern $name]} {
    set x [expr {[$core xMin] + rand() * [$core dx]}]
    set row -1
  } else {
    continue
  }

  # Rows count down from the north edge, and the south half skips the middle band.
  if {$row < 0} {
    set y [expr {$middle_bottom + rand() * $middle_height}]
  } else {
    set gap [expr {$row >= $north_rows ? $middle_height : 0}]
    set y [expr {[$core yMax] - $gap - ($row + rand()) * $slot_height}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr seeded
}
utl::info FLW 903 "Seeded $seeded instances on a grid of 4 by $rows cells."

# The stock stage always adds -force_center_initial_place, which moves every instance to the core
# centre and loses the seed, so the flag is dropped before the placer sees it.
if {[info commands stock_global_placement] eq ""} {
  rename global_placement stock_global_placement
  proc global_placement {args} {
    set index [lsearch -exact $args -force_center_initial_place]
    if {$index >= 0} {
      set args [lreplace $args $index $index]
    }
    uplevel 1 [list stock_global_placement {*}$args]
  }
}
