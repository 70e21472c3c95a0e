include = "signoff/rtf_top_common.toml"

[vars]
tile_views = "build/rtf_tile/views_r12"
variant = "r12"

# TOP AFTER THE TILE-INPUT ECO
# The tile-input ECO's final top, unchanged (a copy, make top_r12), timed through the tile's views of
# release 1.2, whose checks and clock-to-output arcs follow the edges at the tile's pins. Nothing in the
# layout may change. The start is the ECO's final DEF, written with its final database, because the
# sign-off refuses a start that is the final database itself.
[frozen]
start = "build/rtf_top/results/asap7/rtf_top/r11/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
