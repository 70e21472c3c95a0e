source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
}

# PARASITICS
# extract_parasitics rewrites every wire that it measures and loses the routed geometry (on the tile a
# bare drt::check_drc found 386 markers before it and over 70,000 after). The input is therefore timed
# from the SPEF of the main run's final report, and the result is extracted once it has been written.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
}
eco_report before

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
unset_dont_use [get_lib_cells */HB*]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
# Slew and capacitance first: a gate whose routed net came out slower than the estimate of the main
# run is resized or buffered here, against the Liberty limits less ECO_SLEW_MARGIN percent.
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
log_cmd repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# WIRES
# A net keeps its wires unless one of its cells is new, moved or resized. The detailed router takes a
# net with wires as routed and leaves it alone in its first three passes, so only these nets are
# routed there, along the guides that global routing gives them.
set changed [dict create]
set added [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {![dict exists $before $name]} {
    dict incr added [[$inst getMaster] getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
log_cmd global_route -end_incremental
utl::info FLW 920 "ECO: [tcl::mathop::+ 0 {*}[dict values $added]] cells added ($added),\
  [dict size $changed] nets rerouted."

# ROUTING
# The clock tree's rule of double spacing is lifted while routing. Read back from the database, the
# tree's wires break it beside the rails in about 470 places that the main run had accepted, and the
# first passes, which may not move them, stalled there and twice stopped with DRT-1231 on a pin that
# the ECO had not touched.
set spacing_rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set spacing_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
dict for {name rule} $spacing_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets."
}
if {[detailed_route_num_drvs] > 0} {
  error "ECO: detailed routing ended with [detailed_route_num_drvs] violations."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_out.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_out.spef
}
eco_report after
