# WORST PATHS
# One line a path: slack, logic depth, start and end. Setup is read at the slow corner, hold at the fast one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

foreach {delay scene} {max slow min fast} {
  puts "worst $delay paths at $scene"
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path_end points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr depth
      }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    if {[string first / $start] >= 0} {
      incr depth -1
    }
    puts [format "  %8.1f %3d  %s -> %s" [get_property $path_end slack] $depth \
      $start [get_full_name [get_property $path_end endpoint]]]
  }
}
