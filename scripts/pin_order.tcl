#!/usr/bin/env tclsh

lassign $argv config_file package_file

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc make_value {text name} {
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    error "$name is not set in the block configuration"
  }
  return [string trim $value]
}

# OUTLINE AND STRAPS
set config [read_text $config_file]
lassign [make_value $config DIE_AREA] die_llx die_lly die_urx die_ury
lassign [make_value $config CORE_AREA] core_llx core_lly core_urx core_ury
set strap_pitch [make_value $config STRAP_PITCH]
set m5_strap_offset [make_value $config M5_STRAP_OFFSET]
set m6_strap_offset [make_value $config M6_STRAP_OFFSET]

# GRID SIZE
set package [read_text $package_file]
if {![regexp {CELLS_PER_TILE\s*=\s*(\d+)} $package -> cells_per_tile]} {
  error "CELLS_PER_TILE not found in $package_file"
}
set tile_rows [expr {$cells_per_tile / 4}]
set sum_width 16

# TRACKS
# Layer: track offset, track pitch, first strap edge, keep-out width around each VDD/VSS strap pair.
set tracks {
  M4 {0.012 0.048 {} 0}
  M5 {0.012 0.048 m5 0.512}
  M6 {0.016 0.064 m6 0.872}
}
set keepout_start(m5) [expr {$core_llx + $m5_strap_offset - 0.100}]
set keepout_start(m6) [expr {$core_lly + $m6_strap_offset - 0.100}]

proc free_track {layer position} {
  global tracks keepout_start strap_pitch
  lassign [dict get $tracks $layer] offset pitch strap width
  set index [expr {int(ceil(($position - $offset) / $pitch - 1e-6))}]
  while 1 {
    set track [expr {$offset + $index * $pitch}]
    if {$strap eq ""} {
      return $track
    }
    set phase [expr {fmod($track - $keepout_start($strap), $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase > $width} {
      return $track
    }
    incr index
  }
}

# Spread the slots evenly from low to high, each on a free track at least two pitches past the last
# pin of its own layer. A slot that lands on a strap moves past it, up to 1 um beyond high.
proc spread {slots layers low high} {
  global tracks
  set count [llength $slots]
  set step [expr {($high - $low) / ($count - 1)}]
  set placed {}
  set last [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$low + $index * $step}]
    if {[dict exists $last $layer]} {
      set spacing [expr {2 * [lindex [dict get $tracks $layer] 1]}]
      set position [expr {max($position, [dict get $last $layer] + $spacing)}]
    }
    set track [free_track $layer $position]
    if {$track > $high + 1.0} {
      error "pins overflow the edge at slot $index"
    }
    dict set last $layer $track
    lappend placed [list $layer $track [lindex $slots $index]]
  }
  return $placed
}

proc bit {name index} {
  return "$name\[$index\]"
}

# NORTH AND SOUTH SLOTS
# Each slot holds a north port and the south port at the same offset, west first.
proc border_pairs {first last} {
  set slots {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend slots [list [bit n_bdr_i $index] [bit s_bdr_o $index]]
    lappend slots [list [bit n_bdr_o $index] [bit s_bdr_i $index]]
  }
  return $slots
}

proc stub_pairs {fields} {
  set slots {}
  foreach field $fields {
    lappend slots [list n_stub_$field s_stub_$field]
  }
  return $slots
}

set west_corner [expr {4 * $sum_width}]
set east_corner [expr {5 * $sum_width}]
set edge_bank [expr {6 * $sum_width}]
set stub_fields {valid swap apply}
for {set index 0} {$index < 3} {incr index} {
  lappend stub_fields "layer\[$index\]"
}
for {set index 0} {$index < 14} {incr index} {
  lappend stub_fields "phi\[$index\]"
}

set vertical_slots [border_pairs $west_corner [expr {$west_corner + $sum_width - 1}]]
lappend vertical_slots {*}[border_pairs 0 [expr {2 * $sum_width - 1}]]
lappend vertical_slots {*}[border_pairs $edge_bank [expr {$edge_bank + 1}]]
foreach port {rst_n ring_rst_n cfg_clear_n scan_en} {
  lappend vertical_slots [list $port {}]
}
lappend vertical_slots {*}[stub_pairs [lrange $stub_fields 0 9]]
lappend vertical_slots {clk {}} {ring_clk {}}
lappend vertical_slots {*}[stub_pairs [lrange $stub_fields 10 end]]
lappend vertical_slots {tile_col[0] {}} {tile_col[1] {}} {tile_row {}}
lappend vertical_slots {*}[border_pairs [expr {2 * $sum_width}] [expr {4 * $sum_width - 1}]]
lappend vertical_slots {*}[border_pairs $east_corner [expr {$east_corner + $sum_width - 1}]]

# EAST AND WEST SLOTS
# Each slot holds an east port and the west port at the same offset, north first.
proc row_pairs {first_row last_row} {
  global sum_width
  set slots {}
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set index [expr {$row * $sum_width}]} {$index < ($row + 1) * $sum_width} {incr index} {
      lappend slots [list [bit e_bdr_i $index] [bit w_bdr_o $index]]
      lappend slots [list [bit e_bdr_o $index] [bit w_bdr_i $index]]
    }
  }
  return $slots
}

set ew_bank [expr {$tile_rows * $sum_width}]
set upper_rows [expr {$tile_rows / 2}]
set horizontal_slots [row_pairs 0 [expr {$upper_rows - 1}]]
lappend horizontal_slots [list [bit e_bdr_i $ew_bank] [bit w_bdr_o $ew_bank]]
lappend horizontal_slots [list [bit e_bdr_o $ew_bank] [bit w_bdr_i $ew_bank]]
lappend horizontal_slots {e_res_valid w_res_valid} {e_res_done w_res_done}
for {set index 0} {$index < 64} {incr index} {
  lappend horizontal_slots [list [bit e_res_data $index] [bit w_res_data $index]]
}
lappend horizontal_slots {e_res_credit w_res_credit} {e_ring_valid w_ring_valid}
for {set index 0} {$index < 16} {incr index} {
  lappend horizontal_slots [list [bit e_ring_data $index] [bit w_ring_data $index]]
}
for {set index 0} {$index < 4} {incr index} {
  lappend horizontal_slots [list [bit e_scan_in $index] [bit w_scan_out $index]]
}
lappend horizontal_slots {*}[row_pairs $upper_rows [expr {$tile_rows - 1}]]

# OFFSETS
set margin 2.0
set columns [spread $vertical_slots {M5} [expr {$core_llx + $margin}] [expr {$core_urx - $margin}]]
set rows [spread [lreverse $horizontal_slots] {M4 M6} [expr {$core_lly + $margin}] [expr {$core_ury - $margin}]]

foreach entry $columns {
  lassign $entry layer offset ports
  lassign $ports north south
  if {$north ne ""} {
    puts [format "north %s %.3f %s" $layer $offset $north]
  }
  if {$south ne ""} {
    puts [format "south %s %.3f %s" $layer $offset $south]
  }
}
foreach entry [lreverse $rows] {
  lassign $entry layer offset ports
  lassign $ports east west
  puts [format "east %s %.3f %s" $layer $offset $east]
  puts [format "west %s %.3f %s" $layer $offset $west]
}
