#!/usr/bin/env tclsh

set report build/rtf_top/reports/asap7/rtf_top/base/synth_stat.txt
if {[llength $argv] > 1} {
  puts stderr "usage: scripts/top_cells.tcl \[SYNTH_STAT\]"
  exit 2
}
if {[llength $argv] == 1} {
  set report [lindex $argv 0]
}
if {[catch {open $report} handle]} {
  puts stderr "top_cells: cannot read $report"
  exit 1
}
set lines [split [read $handle] \n]
close $handle

# MODULE SECTIONS
# Each section lists a module's own cells by type, then its submodule instances as TYPE$PATH.
set modules {}
set section ""
foreach line $lines {
  if {[regexp {^=== (.+) ===$} $line -> section]} {
    if {$section ne "design hierarchy"} {
      dict set modules $section {cells 0 flops 0 macro_area 0.0 chip_area {} children {}}
    }
    continue
  }
  if {$section eq "" || $section eq "design hierarchy"} {
    continue
  }
  set line [string trim $line]
  if {[regexp {^(\d+)\s+(\S+)\s+(\S+_ASAP7_\S+)$} $line -> count area type]} {
    dict update modules $section module {
      dict incr module cells $count
      if {[regexp {^(DFF|SDF)} $type]} {
        dict incr module flops $count
      }
    }
  } elseif {[regexp {^(\d+)\s+(\S+)\s+(fakeram\S+)$} $line -> count area type]} {
    dict update modules $section module {
      dict set module macro_area [expr {[dict get $module macro_area] + $area}]
    }
  } elseif {[regexp {^1\s+-\s+(\S+\$\S+)$} $line -> child]} {
    dict update modules $section module {
      dict lappend module children $child
    }
  } elseif {[regexp {^Chip area for (?:top )?module '\\(\S+)': (\S+)$} $line -> name value]} {
    dict set modules $section chip_area $value
  }
}

# REPORT TOTALS
# The totals follow the design hierarchy. They count the SRAM macros and the black-boxed tiles as cells.
set in_totals 0
set total_cells ""
set total_area ""
set total_macros 0
set total_macro_area 0.0
set black_boxes 0
set total_flops 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "=== design hierarchy ==="} {
    set in_totals 1
  } elseif {!$in_totals} {
    continue
  } elseif {[regexp {^(\d+)\s+\S+\s+cells$} $line -> count]} {
    set total_cells $count
  } elseif {$total_cells eq ""} {
    continue
  } elseif {[regexp {^(\d+)\s+(\S+)\s+(fakeram\S+)$} $line -> count area]} {
    incr total_macros $count
    set total_macro_area [expr {$total_macro_area + $area}]
  } elseif {[regexp {^(\d+)\s+(\S+)\s+(DFF|SDF)\S*_ASAP7_\S+$} $line -> count]} {
    incr total_flops $count
  } elseif {[regexp {^(\d+)\s+-\s+([A-Za-z_]\w*)$} $line -> count]} {
    incr black_boxes $count
  } elseif {[regexp {^Chip area for top module '\\(\S+)': (\S+)$} $line -> top total_area]} {
    break
  }
}
if {$total_cells eq "" || $total_area eq "" || ![dict exists $modules $top]} {
  puts stderr "top_cells: no design hierarchy totals in $report"
  exit 1
}
set report_cells [expr {$total_cells - $total_macros - $black_boxes}]
set report_area [expr {$total_area - $total_macro_area}]

# UNITS
# A unit is one kind of submodule of the top, with everything below its instances.
proc module_type {name} {
  return [lindex [split $name \$] 0]
}

proc add_instance {unit name} {
  global modules rows
  set key [list $unit [module_type $name]]
  set module [dict get $modules $name]
  dict lappend rows $key [list [dict get $module cells] \
    [expr {[dict get $module chip_area] - [dict get $module macro_area]}] [dict get $module flops]]
  foreach child [dict get $module children] {
    add_instance $unit $child
  }
}

set rows {}
set unit_names [dict create $top $top]
foreach child [dict get $modules $top children] {
  set unit [module_type $child]
  add_instance $unit $child
  dict lappend instance_names $unit [lindex [split $child \$] 1]
}

# Instance names of a unit are shown as one, with the range of their generate index.
dict for {unit names} $instance_names {
  set names [lmap path $names {regsub {^[^.]+\.} $path ""}]
  set name [lindex $names 0]
  if {[llength $names] > 1} {
    set indices [lsort -integer [lmap path $names {regexp -inline {\d+} $path}]]
    set name [regsub {\[\d+\]} $name "\[[lindex $indices 0]:[lindex $indices end]\]"]
  }
  dict set unit_names $unit $name
}
set top_module [dict get $modules $top]
dict set rows [list $top $top] \
  [list [list [dict get $top_module cells] [dict get $top_module chip_area] [dict get $top_module flops]]]

# ROWS
set unit_cells {}
dict for {key instances} $rows {
  set cells 0
  foreach instance $instances {
    incr cells [lindex $instance 0]
  }
  dict incr unit_cells [lindex $key 0] $cells
  dict set row_cells $key $cells
}
set units [lsort -stride 2 -index 1 -integer -decreasing $unit_cells]
set units [concat [dict remove $units $top] [list $top [dict get $unit_cells $top]]]

proc with_commas {number} {
  set text ""
  while {[string length $number] > 3} {
    set text ,[string range $number end-2 end]$text
    set number [string range $number 0 end-3]
  }
  return $number$text
}

proc area_text {area} {
  lassign [split [format %.1f $area] .] whole tenths
  return [with_commas $whole].$tenths
}

set sum_cells 0
set sum_area 0.0
set sum_flops 0
set table {}
foreach {unit -} $units {
  set keys [lsort -command [list apply {{unit a b} {
    global row_cells
    if {[lindex $a 1] eq $unit} {return -1}
    if {[lindex $b 1] eq $unit} {return 1}
    return [expr {[dict get $row_cells $b] - [dict get $row_cells $a]}]
  }} $unit] [lsearch -all -inline -index 0 [dict keys $rows] $unit]]
  set first 1
  foreach key $keys {
    set instances [dict get $rows $key]
    set counts [lsort -integer -unique [lmap instance $instances {lindex $instance 0}]]
    set cells [dict get $row_cells $key]
    set area 0.0
    set flops 0
    foreach instance $instances {
      set area [expr {$area + [lindex $instance 1]}]
      incr flops [lindex $instance 2]
    }
    if {$cells == 0} {
      continue
    }
    set each [with_commas [lindex $counts 0]]
    if {[llength $counts] > 1} {
      append each " to [with_commas [lindex $counts end]]"
    }
    set unit_fields {"" ""}
    if {$first} {
      set unit_fields [list [dict get $unit_names $unit] [with_commas [dict get $unit_cells $unit]]]
    }
    lappend table [list {*}$unit_fields [lindex $key 1] [llength $instances] $each \
      [with_commas $cells] [area_text $area] [with_commas $flops]]
    set first 0
    incr sum_cells $cells
    set sum_area [expr {$sum_area + $area}]
    incr sum_flops $flops
  }
}

# CROSS-CHECK
if {$sum_cells != $report_cells || abs($sum_area - $report_area) > 0.01 || $sum_flops != $total_flops} {
  puts stderr [format "top_cells: units give %d cells, %.3f um2, %d flops; the report's totals give %d, %.3f, %d" \
    $sum_cells $sum_area $sum_flops $report_cells $report_area $total_flops]
  exit 1
}
lappend table [list Total [with_commas $sum_cells] "" "" "" [with_commas $sum_cells] [area_text $sum_area] \
  [with_commas $sum_flops]]

# LIST TABLE
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
set header {Unit {Unit cells} Module Instances {Cells each} Cells {Area (um2)} Flops}
foreach row [linsert $table 0 $header] {
  set mark "*"
  foreach field $row {
    if {[regexp {^(rtf_|u_|gen_)\S+$} $field]} {
      set field ``$field``
    }
    puts [string trimright "   $mark - $field"]
    set mark " "
  }
}
