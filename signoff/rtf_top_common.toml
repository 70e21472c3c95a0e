include = "signoff/rtf_top.limits.toml"
design = "designs/rtf_top.json"
patience = 4

[files]
synth = "build/rtf_top/results/asap7/rtf_top/base/1_2_yosys.v"
odb = "build/rtf_top/results/asap7/rtf_top/$variant/6_final.odb"
gds = "build/rtf_top/results/asap7/rtf_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtf_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[macro]]
name = "rtf_tile"
lef = "$tile_views/rtf_tile.lef"
gds = "build/rtf_tile/results/asap7/rtf_tile/base/6_final.gds"
lib = { slow = "$tile_views/rtf_tile_slow.lib", typical = "$tile_views/rtf_tile_typical.lib", fast = "$tile_views/rtf_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed netlist"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["stub_data[17]", "stub_data[18]", "stub_data[19]", "stub_data[20]", "stub_data[41]", "stub_data[42]", "stub_data[43]", "stub_data[44]", "stub_data[65]", "stub_data[66]", "stub_data[67]", "stub_data[68]", "stub_data[89]", "stub_data[90]", "stub_data[91]", "stub_data[92]"]
reason = "flags[3:0] of each lane's stub word are not read by the engine (interface, stub word)"

[[allow]]
what = "constant_output"
names = ["trk_tdata[63]"]
reason = "bit 63 of the track word is reserved and sent as 0 (interface, track word)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through two-flop reset synchronizers in the core and ring domains"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_commit.req", "u_config.u_commit.ack", "u_config.ready_ring"]
reason = "commit handshake: the request and the returned frame into the core, the acknowledge back to the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.snapshot_request", "u_counters.snapshot_ack"]
reason = "counter snapshot handshake: toggle request into the core, toggle acknowledge back to the ring"

[[crossing]]
scheme = "qualified"
from = ["u_config.staged_low", "u_config.staged_high"]
reason = "staged windows are copied to the shadows on apply, which follows the synchronized commit request, and writes are refused while it is pending"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "the snapshot is held while its toggle crosses, and the ring side copies it only after the synchronized acknowledge"

# SHIFT MODE PORTS
# The shift constraints keep the functional port delays against their 10 ns clocks.
[[timing.port]]
name = "stub_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SCAN PORTS
# Scan inputs leave most of the cycle to the top, because chains 0 to 7 cross the array to the east
# tiles. Scan outputs get half the cycle of their clock.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4

# CLOCKS, RESETS AND SCAN ENABLE
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
