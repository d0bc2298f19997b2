include = "signoff/pie_top.limits.toml"
design = "designs/pie_top.json"
patience = 4

[files]
synth = "build/pie_top/synth/pie_top.v"
def = "build/pie_top/final/pie_top.def"
gds = "build/pie_top/final/pie_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pie_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/pie_sram_stats_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "pie_pipe"
lef = "build/pie_pipe/views/pie_pipe.lef"
gds = "build/pie_pipe/final/pie_pipe.gds"
lib = { slow = "build/pie_pipe/views/pie_pipe_slow.lib", fast = "build/pie_pipe/views/pie_pipe_fast.lib", typical = "build/pie_pipe/views/pie_pipe_typical.lib" }
report = "build/signoff/pie_pipe/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# driving cell and load of the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test and scan ports, functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.2]

# shift mode: the functional budgets, and scan ports over a fifth of the cycle
[[timing.port]]
name = "trn_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
