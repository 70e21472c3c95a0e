include = "signoff/rtf_top.limits.toml"
design = "designs/rtf_top.json"
patience = 4

[files]
synth = "build/rtf_top/1_synth.v"
odb = "build/rtf_top/6_final.odb"
gds = "build/rtf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtf_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed netlist"
