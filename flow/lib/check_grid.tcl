# SUPPLY GRID
# The grid is checked on the floorplan, before placement moves cells off their rails.
read_db $::env(CHECK_ODB)
set failures 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "CHECK FAIL grid [$net getName]: $message"
      incr failures
    }
  }
}
if {$failures} {
  error "$failures supply nets are not connected to the grid"
}
puts "CHECK PASS supply grid"
