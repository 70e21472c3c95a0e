# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, so the flow's constraints are read
# again once the tree exists. The stock stage has already dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
# The HB delay cells are freed for hold, because a buffer chain on every tile input costs more area.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement
check_placement

# SUPPLY PINS
global_connect
