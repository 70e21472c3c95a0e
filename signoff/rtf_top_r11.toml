include = "signoff/rtf_top_common.toml"

[vars]
tile_views = "build/rtf_tile/views_r11"
variant = "r11"

# TILE-INPUT ECO
# The ECO variant's final top with repeaters on the nets whose slew at a tile input was over the limit
# that the tile's views of release 1.1 give (flow/rtf_top/eco_slew.tcl). The repeaters are added buffers,
# which logic allows and placement does not count, so no exception is listed.
[frozen]
start = "build/rtf_top/results/asap7/rtf_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# ECO TARGETS
# The ECO only adds repeaters: the ECO variant's cells keep their masters and places, the clock tree its
# cells and sinks, and the change stays within the thirty nets and their neighbours.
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
figure = "cells_added"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 200
