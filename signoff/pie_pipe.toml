include = "signoff/pie_pipe.limits.toml"
design = "designs/pie_pipe.json"
patience = 3

[files]
synth = "build/pie_pipe/synth/pie_pipe.v"
def = "build/pie_pipe/final/pie_pipe.def"
gds = "build/pie_pipe/final/pie_pipe.gds"

[[mode]]
name = "func"
sdc = ["constraints/pie_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_pipe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/pie_sram_stats_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
