# SETUP REPAIR
# Setup is repaired once the cells are legal. Hold waits for the clock tree, because the padding on the
# port registers depends on their clock arrival.
repair_timing_helper -setup
detailed_placement
check_placement

# SUPPLY PINS
global_connect
