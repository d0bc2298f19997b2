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
