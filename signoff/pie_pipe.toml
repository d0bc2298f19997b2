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

# driving cell and load of the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
input_ns = [0.03, 0.15]
output_ns = [-0.015, 0.1]

# streams at the ends of the pin edge
[[timing.port]]
name = "in_t*"
input_ns = [0.03, 0.2]
output_ns = [-0.015, 0.15]

[[timing.port]]
name = "out_t*"
output_ns = [-0.015, 0.15]

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.03, 2.0]
output_ns = [-0.015, 2.0]
