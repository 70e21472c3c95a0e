include = "signoff/rtf_tile.limits.toml"
design = "designs/rtf_tile.json"
patience = 2

[vars]
# The flow variant judged: base, or eco once the scripted ECO has been taken (make tile_eco).
variant = "base"

[files]
synth = "build/rtf_tile/results/asap7/rtf_tile/base/1_2_yosys.v"
odb = "build/rtf_tile/results/asap7/rtf_tile/$variant/6_final.odb"
gds = "build/rtf_tile/results/asap7/rtf_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtf_tile_shift.sdc"]

[[timing.port]]
name = "tile_*"
input_ns = [0.0, 0.01]

[[timing.port]]
name = "*ring*"
modes = ["func"]
input_ns = [-0.065, 5.0]
output_ns = [0.04, 5.0]

[[timing.port]]
name = "cfg_clear_n"
modes = ["func"]
input_ns = [-0.065, 5.0]

[[timing.port]]
name = "*_scan_*[3]"
modes = ["func"]
input_ns = [-0.065, 5.0]
output_ns = [0.04, 5.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.065, 0.52]
output_ns = [0.04, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.065, 5.0]
output_ns = [0.04, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_commit.req", "u_config.u_commit.ack"]
reason = "commit handshake: the request into the core and the acknowledge back to the ring, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_config.g_layer[*].a_value", "u_config.g_layer[*].s_value", "u_config.g_layer[*].scale_value", "u_config.p_staged", "u_config.threshold_staged"]
reason = "staged registers are copied to the shadows on apply, which follows the synchronized commit request, and ring writes are refused while a commit is pending"

[[crossing]]
scheme = "static"
from = ["tile_col", "tile_row"]
reason = "tied at the top to the tile's position in the array, so they never change"

[[inserted]]
hold = { scan_en = 0 }
ports = ["e_scan_in*", "w_scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed netlist"
