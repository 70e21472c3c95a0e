set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/rtf_top_$mode.sdc"}]
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
file mkdir $out_dir
set failures {}

# INPUTS
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $top_spef $tile_spef $sdc] {
  if {![file exists $file]} {
    error "missing input: $file"
  }
}

# LIBRARIES
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design rtf_top

set tiles {}
foreach instance [get_cells -regexp {u_tile_c[0-9]_r[0-9]}] {
  lappend tiles [get_full_name $instance]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  error "found [llength $tiles] tile instances, expected 8"
}
foreach tile $tiles {
  if {![llength [get_cells -quiet $tile/*]]} {
    error "$tile is empty, so the tile netlist did not link"
  }
}

# PARASITICS
# Every copy of the tile gets the tile's own SPEF under its instance path. The top's SPEF is never read
# again after these, because that drops the tile side of every net that crosses a tile edge.
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# CLOCK GATES IN SHIFT
# OpenSTA disables the rising arc of an ICG whose SE is held at 1, so the shift case on scan_en would leave
# every gated flop without a clock. In shift the gates' ENA and SE pins are disconnected before the
# constraints are read instead, which passes the clock as SE does on silicon.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {$mode eq "shift"} {
  foreach gate $gates {
    foreach name {ENA SE} {
      set pin [get_pins [get_full_name $gate]/$name]
      disconnect_pin [get_nets -of_objects $pin] $pin
    }
  }
}

# CONSTRAINTS
# Port delays count from the register nearest the mean clock arrival, and the top's sign-off, which
# reads each tile as a macro, leaves the tile flops out of that mean. The tiles' clock inputs are cut
# while the SDC is read, so that the reference is a top register here as well.
set tile_clock_cells {}
foreach tile $tiles {
  foreach clock {clk ring_clk} {
    set cells {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/$clock]] {
      if {[get_property $pin direction] eq "input"} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    if {![llength $cells]} {
      error "$tile/$clock reaches no cell"
    }
    lappend tile_clock_cells {*}$cells
  }
}
set ::clock_tree_built 1
set_disable_timing $tile_clock_cells
read_sdc $sdc
unset_disable_timing $tile_clock_cells
set_propagated_clock [all_clocks]

# TILE SCAN INPUTS
# The functional SDC's setup false path to u_tile_*/e_scan_in* names tile pins, which are no endpoints
# once the tiles are flattened in. It is set here on the SI pins that scripts/scan_inputs.tcl proved,
# and only when these are exactly the endpoints that each tile's scan inputs reach in this netlist.
if {$mode eq "func"} {
  set channel [open $::env(FLAT_SCAN_INPUTS)]
  set proven [split [string trim [read $channel]] \n]
  close $channel
  if {![llength $proven]} {
    error "the scan input proof lists no pin"
  }
  set expected {}
  set found {}
  set scan_pins {}
  foreach tile $tiles {
    foreach entry $proven {
      lassign $entry port instance pin
      lappend expected [string map {\\ {}} "$tile/$port $tile/$instance/$pin"]
    }
    foreach port [get_pins $tile/e_scan_in*] {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        lappend found "[get_full_name $port] [get_full_name $pin]"
        lappend scan_pins $pin
      }
    }
  }
  set missing {}
  foreach entry [lsort $expected] {
    if {$entry ni $found} {
      lappend missing $entry
    }
  }
  set extra {}
  foreach entry [lsort $found] {
    if {$entry ni $expected} {
      lappend extra $entry
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "scan inputs disagree with the proof: not reached [lrange $missing 0 3], not proven [lrange $extra 0 3]"
  }
  set_false_path -setup -to $scan_pins
}

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

# ANNOTATION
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
  lappend failures "nets without parasitics: [lrange $unannotated 0 4]"
}

# SLACK BY PATH CLASS
# Each endpoint counts once, in the class of its worst path.
proc owner {name} {
  if {[regexp {^(u_tile_c[0-9]_r[0-9])/} $name -> tile]} {
    return $tile
  }
  return top
}

proc path_classes {delay} {
  set classes {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set from [owner $start]
    set to [owner $end]
    if {$from eq "top" && $to eq "top"} {
      set class top
    } elseif {$from eq $to} {
      set class "inside tiles"
    } elseif {$from eq "top"} {
      set class "top to tile"
    } elseif {$to eq "top"} {
      set class "tile to top"
    } else {
      set class "tile to tile"
    }
    foreach key [list all $class] {
      if {[dict exists $classes $key]} {
        set figures [dict get $classes $key]
      } else {
        set figures {wns 1e30 tns 0.0 violations 0 endpoints 0 start {} end {}}
      }
      dict incr figures endpoints
      if {$slack < 0} {
        dict set figures tns [expr {[dict get $figures tns] + $slack}]
        dict incr figures violations
      }
      if {$slack < [dict get $figures wns]} {
        set figures [dict merge $figures [dict create wns $slack start $start end $end]]
      }
      dict set classes $key $figures
    }
  }
  return $classes
}

set summary [dict create mode $mode corner $corner sdc $sdc gates [llength $gates] \
  top_spef $top_spef tile_spef $tile_spef scan_false_paths [expr {$mode eq "func" ? [llength $scan_pins] : 0}]]
foreach {check delay} {setup max hold min} {
  set classes [path_classes $delay]
  dict set summary $check $classes
  if {![dict exists $classes all]} {
    lappend failures "no constrained $check endpoints"
  } elseif {[dict get $classes all wns] < 0} {
    lappend failures [format "%s WNS %.1f ps" $check [dict get $classes all wns]]
  }
}

puts "FLAT TIMING $mode $corner"
foreach check {setup hold} {
  dict for {class figures} [dict get $summary $check] {
    puts [format "  %-5s %-13s WNS %9.1f  TNS %11.1f  %6d of %6d endpoints  %s -> %s" $check $class \
      {*}[lmap key {wns tns violations endpoints start end} {dict get $figures $key}]]
  }
}

# CLOCK SKEW
if {$mode eq "func"} {
  source [file join [file dirname [info script]] skew.tcl]
}

# ELECTRICAL LIMITS
# The tile's Liberty view carries no limit on its pins, so the top's sign-off never judges the first
# cell behind a tile input. Here Liberty's max_transition and max_capacitance are checked on every pin
# of the flat design. Neither the kit's Liberty nor the SDC sets a fanout limit, and fanout is judged
# only if one turns up. The worst-pin report holds a section for every check even when nothing fails,
# and a missing section is taken as a report that was not produced.
proc read_limit_report {file} {
  set sections {"max slew" slew "max capacitance" capacitance "max fanout" fanout}
  set channel [open $file]
  set text [read $channel]
  close $channel
  set rows {}
  set check ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$} $line]} {
      continue
    }
    if {[dict exists $sections $line]} {
      set check [dict get $sections $line]
      dict set rows $check {}
    } elseif {$check ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)$} $line -> pin limit value slack state]
        && [string is double -strict $limit] && [string is double -strict $value] && [string is double -strict $slack]} {
      dict lappend rows $check [list $pin $limit $value $slack $state]
    } else {
      error "unparsed line in $file: $line"
    }
  }
  return $rows
}

proc port_class {port} {
  foreach {pattern class} {
    *ring_data* ring_data  *ring_valid* ring_valid  *stub_* stub  *scan_in* scan_in  *scan_out* scan_out
    scan_en scan_en  *res_* result  *bdr_* border  clk clock  ring_clk clock  tile_* strap
  } {
    if {[string match $pattern $port]} {
      return $class
    }
  }
  if {$port in {rst_n ring_rst_n cfg_clear_n}} {
    return reset
  }
  return other
}

# The net of a pin is followed through the tile boundary. The tile port that it crosses gives the class,
# and the leaf output on it is the driver.
proc pin_context {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "pin $name of the limit report is not in the design"
  }
  set tile [owner $name]
  set port ""
  set port_pin -
  set port_direction ""
  set driver none
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set connected [$iterator next]
      set connected_name [get_full_name $connected]
      set direction [get_property $connected direction]
      if {[regexp {^u_tile_c[0-9]_r[0-9]/([^/]+)$} $connected_name -> tile_port]
          && [get_property $connected is_hierarchical]} {
        set port $tile_port
        set port_pin $connected_name
        set port_direction $direction
      } elseif {$direction eq "output" && ![get_property $connected is_hierarchical]} {
        set driver $connected_name
      } elseif {$direction eq "input" && [get_property $connected is_port]} {
        set driver "port $connected_name"
      }
    }
    $iterator finish
  }
  if {$tile eq "top"} {
    set location top
  } elseif {$port eq ""} {
    set location "inside tile"
  } else {
    set location "tile $port_direction"
  }
  set class [expr {$port eq "" ? "-" : [port_class $port]}]
  return [list $location $class $port_pin $driver]
}

set electrical_failures {}
if {[catch {
  set fanout_limit [sta::max_fanout_check_limit]
  set checks {slew capacitance}
  if {$fanout_limit < 1e29} {
    lappend checks fanout
    dict set summary electrical fanout_limit $fanout_limit
  } else {
    dict set summary electrical fanout_limit none
  }
  set flags [lmap check $checks {string cat -max_ $check}]
  report_check_types {*}$flags -max_count 1 -no_line_splits > $out_dir/limits_worst.rpt
  report_check_types {*}$flags -violators -no_line_splits > $out_dir/limits.rpt
  set worst [read_limit_report $out_dir/limits_worst.rpt]
  set violators [read_limit_report $out_dir/limits.rpt]

  foreach check $checks {
    if {![dict exists $worst $check] || [llength [dict get $worst $check]] != 1} {
      error "no max $check section in $out_dir/limits_worst.rpt"
    }
    set rows [expr {[dict exists $violators $check] ? [dict get $violators $check] : {}}]
    set count [sta::max_${check}_violation_count]
    if {[llength $rows] != $count} {
      error "$out_dir/limits.rpt lists [llength $rows] max $check violations, OpenSTA counts $count"
    }
    set rows [lsort -real -index 3 $rows]
    set figures [dict create violations $count worst [lindex [dict get $worst $check] 0] pins {}]
    foreach row $rows {
      lassign $row pin limit value slack state
      if {$state ne "VIOLATED"} {
        error "$out_dir/limits.rpt lists $pin as $state among the violators"
      }
      lassign [pin_context $pin] location class port_pin driver
      dict lappend figures pins [list $pin $limit $value $slack $location $class $port_pin $driver]
    }
    dict set summary electrical $check $figures
    if {$count} {
      lassign [lindex $rows 0] pin limit value
      lappend electrical_failures [format "max %s: %d violations, worst %s at %s (limit %s)" \
        $check $count $value $pin $limit]
    }
  }
} message]} {
  lappend electrical_failures "electrical check did not run: $message"
}
foreach failure $electrical_failures {
  puts "ELECTRICAL $failure"
}
dict set summary electrical failures $electrical_failures

# RESULT
dict set summary failures $failures
set channel [open $out_dir/summary.dict w]
puts $channel $summary
close $channel
foreach failure $failures {
  puts "FAIL $failure"
}
exit [expr {[llength $failures] || [llength $electrical_failures] ? 1 : 0}]
