set skew_limit 100.0                  ;# ps, across every core flop of clk

# CORE FLOPS
# A flop's clock arrival is taken midway between its early and late arrival, so that the 5% derates cancel.
# A flop whose clock pin a constant holds (a gate that a tile strap keeps off) never sees an edge and is left out.
# The SRAMs' Liberty models them as registers, so they are reported on their own line instead.
set srams {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  dict set srams [get_full_name $sram]/clk {}
}
set arrivals {}
set sram_arrivals {}
set unclocked {}
set held 0
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[dict exists $srams [get_full_name $pin]]} {
    lappend sram_arrivals [list [get_full_name $pin] [expr {($late + $early) / 2}]]
    continue
  }
  if {abs($late) > 1e9 || abs($early) > 1e9} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  lappend arrivals [list [get_full_name $pin] [expr {($late + $early) / 2}]]
}
set arrivals [lsort -real -index 1 $arrivals]
set falling [llength [all_registers -fall_clock clk -clock_pins -edge_triggered]]

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] flops of clk have no clock arrival, such as [lindex $unclocked 0]"
}
if {$falling} {
  lappend failures "$falling flops take the falling edge of clk, which this check does not measure"
}
if {![llength $arrivals]} {
  error "no flop of clk has a clock arrival"
}

set channel [open $out_dir/clock_arrival.txt w]
foreach flop $arrivals {
  puts $channel [format "%9.2f %s" [lindex $flop 1] [lindex $flop 0]]
}
foreach pin $unclocked {
  puts $channel "     none $pin"
}
close $channel

# GROUPS
proc spread_of {arrivals} {
  set times [lmap flop $arrivals {lindex $flop 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [dict create flops [llength $times] min $low max $high spread [expr {$high - $low}] \
    mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

set groups {}
foreach flop $arrivals {
  dict lappend groups [owner [lindex $flop 0]] $flop
}
set all [spread_of $arrivals]
dict set all earliest [lindex $arrivals 0 0]
dict set all latest [lindex $arrivals end 0]
set tile_arrivals {}
foreach tile $tiles {
  lappend tile_arrivals {*}[dict get $groups $tile]
}
set tile_range [spread_of $tile_arrivals]

# TILE CLOCK PINS
# The tile's clock pin is read at the first cells that its clk net reaches inside the tile.
set pin_arrivals {}
foreach tile $tiles {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]]
  if {![llength $loads]} {
    error "$tile/clk reaches no cell"
  }
  set times [lmap pin $loads {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
  }]
  lappend pin_arrivals [list $tile [tcl::mathfunc::min {*}$times]]
}
set pins [spread_of $pin_arrivals]

# REPORT
set beyond [expr {[dict get $all spread] - [dict get $tile_range spread]}]
puts "CLOCK SKEW $corner"
puts [format "  %-14s %6s %8s %8s %8s %8s %10s %10s" group flops min max mean spread "clock pin" insertion]
foreach group [concat top $tiles] {
  set figures [spread_of [dict get $groups $group]]
  dict set figures pin ""
  dict set figures insertion ""
  if {$group ne "top"} {
    set pin_time [lindex [lsearch -inline -index 0 $pin_arrivals $group] 1]
    dict set figures pin [format %.1f $pin_time]
    dict set figures insertion [format %.1f [expr {[dict get $figures max] - $pin_time}]]
  }
  dict set all groups $group $figures
  puts [format "  %-14s %6d %8.1f %8.1f %8.1f %8.1f %10s %10s" $group \
    {*}[lmap key {flops min max mean spread pin insertion} {dict get $figures $key}]]
}
puts [format "  %-14s %6d %8.1f %8.1f %8.1f %8.1f" "all core flops" \
  {*}[lmap key {flops min max mean spread} {dict get $all $key}]]
if {[llength $sram_arrivals]} {
  set sram_figures [spread_of $sram_arrivals]
  dict set all srams $sram_figures
  puts [format "  %-14s %6d %8.1f %8.1f %8.1f %8.1f  (not in the spread)" SRAMs \
    {*}[lmap key {flops min max mean spread} {dict get $sram_figures $key}]]
}
puts "  $held flops held off by a constant on their clock"
puts "  earliest [dict get $all earliest]"
puts "  latest   [dict get $all latest]"
puts [format "  spread between tile clock pins %.1f ps, top flops beyond the tile flops %.1f ps" \
  [dict get $pins spread] $beyond]

dict set all pin_spread [dict get $pins spread]
dict set all beyond $beyond
dict set all limit $skew_limit
dict set all unclocked [llength $unclocked]
dict set all held $held
dict set summary skew $all
if {[dict get $all spread] > $skew_limit} {
  lappend failures [format "clock skew %.1f ps over %.0f ps" [dict get $all spread] $skew_limit]
}
