set side $::env(MODEL_FLAT_SIDE)
set mode $::env(MODEL_FLAT_MODE)
set corner $::env(MODEL_FLAT_CORNER)
set out_dir $::env(MODEL_FLAT_OUT)
set sdc $::env(MODEL_FLAT_SDC)
file mkdir $out_dir

# INPUTS
set inputs [list $::env(MODEL_FLAT_TOP_NETLIST) $::env(MODEL_FLAT_TOP_SPEF) $sdc {*}$::env(MODEL_FLAT_LIBERTY)]
if {$side eq "views"} {
  lappend inputs $::env(MODEL_FLAT_VIEW)
} else {
  lappend inputs $::env(MODEL_FLAT_TILE_NETLIST) $::env(MODEL_FLAT_TILE_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} {
    error "missing input: $file"
  }
}

# LIBRARIES
suppress_msg 1212
foreach library $::env(MODEL_FLAT_LIBERTY) {
  read_liberty $library
}
if {$side eq "views"} {
  read_liberty $::env(MODEL_FLAT_VIEW)
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "the libraries' unit of time is not ps"
}

# NETLISTS
read_verilog $::env(MODEL_FLAT_TOP_NETLIST)
if {$side eq "flat"} {
  read_verilog $::env(MODEL_FLAT_TILE_NETLIST)
}
link_design rtf_top

set tiles [lsort [lmap instance [get_cells -regexp {u_tile_c[0-9]_r[0-9]}] {get_full_name $instance}]]
if {[llength $tiles] != 8} {
  error "found [llength $tiles] tile instances, expected 8"
}
foreach tile $tiles {
  set inside [llength [get_cells -quiet $tile/*]]
  if {$side eq "flat" && !$inside} {
    error "$tile is empty, so the tile netlist did not link"
  } elseif {$side eq "views" && [get_property [get_cells $tile] ref_name] ne "rtf_tile"} {
    error "$tile is not an rtf_tile macro"
  }
}

# PARASITICS
# Every tile copy gets the tile's own SPEF under its instance path, after the top's, which is never
# read again, because that would drop the tile side of every net crossing a tile edge.
read_spef $::env(MODEL_FLAT_TOP_SPEF)
if {$side eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(MODEL_FLAT_TILE_SPEF)
  }

  # Nets without loads (unread SRAM bits, clock tree dummy loads) have no parasitics and are not counted.
  report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
  set channel [open $out_dir/annotation.rpt]
  set annotation [read $channel]
  close $channel
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver] || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
      lappend unannotated $name
    }
  }
  if {[regexp {Found (\d+) partially} $annotation -> partial] && $partial} {
    lappend unannotated "$partial partially annotated nets"
  }
  if {[llength $unannotated]} {
    error "nets without parasitics: [lrange $unannotated 0 4]"
  }
}

# CLOCK GATES IN SHIFT
# OpenSTA disables the rising arc of an ICG whose SE is held at 1, which would leave every gated flop
# without a clock in shift. The gates' ENA and SE pins are disconnected before the constraints are
# read instead, as scripts/flat_timing does. The top netlist holds no ICG, so the views side finds none.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {$mode eq "shift"} {
  foreach gate $gates {
    foreach name {ENA SE} {
      set pin [get_pins [get_full_name $gate]/$name]
      disconnect_pin [get_nets -of_objects $pin] $pin
    }
  }
}

# CONSTRAINTS
# The setup false path -to u_tile_*/e_scan_in* names macro pins, which are endpoints on the views side
# but plain hierarchical pins in the flat design. There it becomes -through the same pins. This is exact
# because a path that reaches a macro input ends there, so the paths that -to names at the macro are
# exactly the flat paths that cross the pin into the tile, whatever they meet inside it, and a path
# started inside a tile never crosses one of its own inputs.
if {$side eq "flat"} {
  set channel [open $sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set lines {}
  set translated 0
  foreach line [split $text \n] {
    if {[regexp {u_tile_c[0-9]_r[0-9]/} $line]} {
      set objects [regexp -all -inline {\[get_\w+ \{[^\}]*\}\]} $line]
      set tile_pins [regexp -all -inline {\[get_pins \{u_tile_c[0-9]_r[0-9]/[^/\}]+\}\]} $line]
      if {![regexp {^set_false_path -setup\s+-to \[list [^\]]} $line] || [llength $objects] != [llength $tile_pins]} {
        error "cannot translate a constraint on tile pins for the flat design: [string range $line 0 120]"
      }
      regsub { -to } $line { -through } line
      incr translated [llength $tile_pins]
    }
    lappend lines $line
  }
  set sdc $out_dir/flat.sdc
  set channel [open $sdc w]
  puts $channel [join $lines \n]
  close $channel
  puts "translated $translated tile pins from -to to -through"
}
set_cmd_units -time ns -capacitance fF
read_sdc $sdc
set_cmd_units -time ps -capacitance fF
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set rows [open $out_dir/rows.tsv w]
foreach delay {max min} {
  puts $rows [join [list worst $delay [format %.4f [expr {[sta::worst_slack_cmd $delay] * 1e12}]]] \t]
}

# TILE PINS
# The clock pins are left out, because their effect lands in every check through the registers.
set tile_pins {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[file tail $name] in {clk ring_clk} || $direction ni {input output}} {
      continue
    }
    lappend tile_pins [list $name $direction]
  }
}
set tile_pins [lsort -index 0 $tile_pins]

# PER-PIN SLACK
# The figure for a pin is the worst path that find_timing_paths gives -through it. Vertex slacks are
# not used for it, because OpenSTA keeps one required time per tag, set with the clock reconvergence
# credit of the worst arrival at each endpoint. A path from another launch register that reaches the
# same endpoint gets that credit as well, so hold slack at u_tile_c0_r1/w_ring_valid read 253.2 ps
# from the vertex and 203.4 ps from its path. One query costs a filtered search of the whole design
# (0.3 s with views, 4 s flat), so the pins go in groups whose endpoint sets are disjoint. Then every
# path end of a group query belongs to one pin, and its arrivals hold only paths through that pin.
proc text_of {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.4f $value] : "none"}
}

proc worst_of {values} {
  set figures [lmap value $values {expr {$value eq "none" ? [continue] : $value}}]
  expr {[llength $figures] ? [format %.4f [tcl::mathfunc::min {*}$figures]] : "none"}
}

proc path_slacks {pins} {
  set found {}
  foreach end [find_timing_paths -through [get_pins $pins] -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    lappend found [list [get_full_name [get_property $end endpoint]] [$end min_max] \
      [format %.4f [expr {[$end slack] * 1e12}]] [get_full_name [get_property $end startpoint]]]
  }
  return $found
}

set started [clock seconds]
set endpoint_group {}
set groups {}
foreach entry $tile_pins {
  set name [lindex $entry 0]
  set endpoints [lmap pin [get_fanout -from [get_pins $name] -endpoints_only -flat] {get_full_name $pin}]
  if {![llength $endpoints]} {
    continue
  }
  set taken {}
  foreach endpoint $endpoints {
    foreach {group owner} [expr {[dict exists $endpoint_group $endpoint] ? [dict get $endpoint_group $endpoint] : {}}] {
      dict set taken $group 1
    }
  }
  set group 0
  while {[dict exists $taken $group]} {
    incr group
  }
  foreach endpoint $endpoints {
    dict lappend endpoint_group $endpoint $group $name
  }
  dict lappend groups $group $name
}

set worst {}
dict for {group names} $groups {
  foreach found [path_slacks $names] {
    lassign $found endpoint delay slack startpoint
    set owners [expr {[dict exists $endpoint_group $endpoint] ? [dict get $endpoint_group $endpoint] : {}}]
    if {![dict exists $owners $group]} {
      error "a path through group $group ends at $endpoint, which no pin of the group reaches"
    }
    set key [list [dict get $owners $group] $delay]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $startpoint $endpoint]
    }
  }
}
puts "path slacks of [llength $tile_pins] tile pins in [dict size $groups] groups in [expr {[clock seconds] - $started}] s"

# Vertex figures are kept beside the path figures, to show where the two part. On the views side the
# macro pin is a vertex. A hierarchical pin is none, and stands for the leaf pins it leads to: the
# loads inside the tile for an input, and for an output the loads outside the tile.
proc leaf_loads {name direction} {
  set tile [file dirname $name]
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net]} {
    return {}
  }
  set loads {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set is_port [get_property $pin is_port]
    set pin_direction [get_property $pin direction]
    set inside [string match $tile/* [get_full_name $pin]]
    if {(($is_port && $pin_direction eq "output") || (!$is_port && $pin_direction eq "input"))
        && $inside == ($direction eq "input")} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

proc vertex_slacks {name direction} {
  global side
  set pins [expr {$side eq "views" ? [get_pins $name] : [leaf_loads $name $direction]}]
  return [list [worst_of [lmap pin $pins {text_of [get_property $pin slack_max]}]] \
    [worst_of [lmap pin $pins {text_of [get_property $pin slack_min]}]]]
}

foreach entry $tile_pins {
  lassign $entry name direction
  set line [list pin $name $direction]
  foreach delay {max min} {
    if {[dict exists $worst [list $name $delay]]} {
      lappend line {*}[dict get $worst [list $name $delay]]
    } else {
      lappend line none - -
    }
  }
  puts $rows [join [concat $line [vertex_slacks $name $direction]] \t]
}

# METHOD CHECK
# On a fixed set of pins of every port group, the grouped figure must equal a query on the pin alone,
# setup and hold, within 0.01 ps. On release 1.1 this held on both sides for inputs (reset, scan,
# stub, border, ring, credit) and outputs (border, result, ring, scan), and vertex slacks parted from
# it on hold for w_ring_valid, n_stub_valid, s_stub_valid and e_res_credit.
set sample {
  u_tile_c1_r1/rst_n u_tile_c0_r0/ring_rst_n u_tile_c2_r0/cfg_clear_n u_tile_c3_r1/scan_en
  {u_tile_c3_r0/e_scan_in[0]} {u_tile_c0_r1/n_stub_phi[3]} u_tile_c2_r1/n_stub_valid {u_tile_c1_r0/e_bdr_i[5]}
  {u_tile_c2_r0/w_ring_data[2]} u_tile_c1_r0/e_res_credit {u_tile_c1_r1/w_bdr_o[7]} {u_tile_c2_r0/s_bdr_o[11]}
  {u_tile_c0_r0/w_res_data[3]} u_tile_c0_r1/w_ring_valid {u_tile_c0_r0/w_scan_out[0]} u_tile_c1_r0/s_stub_valid
}
set directions [dict create {*}[concat {*}$tile_pins]]
foreach name $sample {
  if {![dict exists $directions $name]} {
    error "the method check names $name, which is not a tile data pin"
  }
  set alone {max none min none}
  foreach found [path_slacks [list $name]] {
    lassign $found endpoint delay slack
    if {[dict get $alone $delay] eq "none" || $slack < [dict get $alone $delay]} {
      dict set alone $delay $slack
    }
  }
  foreach check {setup hold} delay {max min} {
    set grouped [expr {[dict exists $worst [list $name $delay]] ? [lindex [dict get $worst [list $name $delay]] 0] : "none"}]
    set single [dict get $alone $delay]
    set agrees [expr {$grouped eq $single || ($grouped ne "none" && $single ne "none" && abs($grouped - $single) <= 0.01)}]
    puts $rows [join [list verify $name $check $grouped $single [expr {$agrees ? "agrees" : "differs"}]] \t]
  }
}

# SLEW AT TILE INPUTS
# Late slew, the larger of rise and fall, at every tile clock and data input. Inputs held constant in
# this mode are listed apart, because no transition reaches them.
if {$side eq "views"} {
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set name [get_full_name $pin]
      set class [expr {[file tail $name] in {clk ring_clk} ? "clock" : "data"}]
      set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
      puts $rows [join [list slew $name $class $constant [text_of [get_property $pin slew_max]]] \t]
    }
  }
}

puts $rows end
close $rows
puts "MODEL FLAT SESSION DONE $side $mode $corner"
