include = "signoff/rtf_tile.limits.toml"
design = "designs/rtf_tile.json"
patience = 2

[files]
synth = "build/rtf_tile/1_synth.v"
odb = "build/rtf_tile/6_final.odb"
gds = "build/rtf_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtf_tile_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["e_scan_in*", "w_scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed netlist"
