# CLOCK WIRES
# The tree is estimated on M5, whose resistance is a third of the platform's default clock wire.
set_wire_rc -clock -layer M5
