# Probe of the clock arrivals of clk at the top's registers and at the eight tile clock pins, at one corner,
# on a top database with its SPEF when SPEF is set, and otherwise with the placement estimate and the clock
# wires on M5 as the flow sets them. It prints
# count, earliest, latest and mean of each, and the three earliest and four latest registers. Tiles and
# SRAMs are left out of the registers. It is a probe for comparing clock trees of one placement, not a
# check, and decides nothing by itself (run record *Top clock tree: register slew and skew*).
#
#   ODB=.../5_1_grt.odb SDC=.../5_1_grt.sdc VIEWS=build/rtf_tile/views CORNER=SS|FF [SPEF=.../6_final.spef] \
#     openroad -no_init -exit scripts/clock_arrivals.tcl
foreach name {ODB SDC VIEWS CORNER} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(CORNER)
set tag [dict get {SS slow FF fast} $corner]
foreach file [glob $platform/lib/NLDM/*_${corner}_*.lib*] {
  if {![string match *SRAM* $file]} {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(VIEWS)/rtf_tile_${tag}.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set regs {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni {rtf_tile fakeram7_256x32}} {
    lappend regs [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
set regs [lsort -real -index 0 $regs]
set tiles {}
foreach pin [get_pins u_tile_*/clk] {
  lappend tiles [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set tiles [lsort -real -index 0 $tiles]
if {![llength $regs] || ![llength $tiles]} {
  error "no register or tile clock pin of clk found"
}
proc stats {rows} {
  set total 0
  foreach row $rows {
    set total [expr {$total + [lindex $row 0]}]
  }
  return [format "n %d min %.1f max %.1f mean %.1f" [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] \
    [expr {$total / [llength $rows]}]]
}
puts "RESULT $corner regs [stats $regs] | tiles [stats $tiles]"
puts "RESULT $corner early regs [lrange $regs 0 2]"
puts "RESULT $corner late regs [lrange $regs end-3 end]"
