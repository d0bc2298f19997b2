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

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the APB protection type is accepted and not used: every access is served alike"

# clock-domain crossings: the four-phase handshake between the APB and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_request", "u_core_regs.acknowledge"]
reason = "request and acknowledge of the handshake, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_write", "u_apb.core_address", "u_apb.core_data", "u_apb.key_data"]
reason = "held while the request is up; the core side loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_error", "u_core_regs.response_data"]
reason = "held while the acknowledge is up; the APB side loads them on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stages"]
modes = ["func"]
reason = "asserted asynchronously, released through the APB reset synchronizer"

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

# VDD and VSS bumps at a 50 um pitch on each rail
[power]
sources.VDD = [["M9", 17, 14], ["M9", 67, 14], ["M9", 117, 14], ["M9", 167, 14], ["M9", 17, 64], ["M9", 67, 64], ["M9", 117, 64], ["M9", 167, 64], ["M9", 17, 114], ["M9", 67, 114], ["M9", 117, 114], ["M9", 167, 114], ["M9", 17, 164], ["M9", 67, 164], ["M9", 117, 164], ["M9", 167, 164], ["M9", 17, 214], ["M9", 67, 214], ["M9", 117, 214], ["M9", 167, 214], ["M9", 17, 264], ["M9", 67, 264], ["M9", 117, 264], ["M9", 167, 264], ["M9", 17, 314], ["M9", 67, 314], ["M9", 117, 314], ["M9", 167, 314], ["M9", 17, 364], ["M9", 67, 364], ["M9", 117, 364], ["M9", 167, 364], ["M9", 17, 414], ["M9", 67, 414], ["M9", 117, 414], ["M9", 167, 414], ["M9", 17, 464], ["M9", 67, 464], ["M9", 117, 464], ["M9", 167, 464], ["M9", 17, 514], ["M9", 67, 514], ["M9", 117, 514], ["M9", 167, 514], ["M9", 17, 564], ["M9", 67, 564], ["M9", 117, 564], ["M9", 167, 564]]
sources.VSS = [["M9", 42, 39], ["M9", 92, 39], ["M9", 142, 39], ["M9", 192, 39], ["M9", 42, 89], ["M9", 92, 89], ["M9", 142, 89], ["M9", 192, 89], ["M9", 42, 139], ["M9", 92, 139], ["M9", 142, 139], ["M9", 192, 139], ["M9", 42, 189], ["M9", 92, 189], ["M9", 142, 189], ["M9", 192, 189], ["M9", 42, 239], ["M9", 92, 239], ["M9", 142, 239], ["M9", 192, 239], ["M9", 42, 289], ["M9", 92, 289], ["M9", 142, 289], ["M9", 192, 289], ["M9", 42, 339], ["M9", 92, 339], ["M9", 142, 339], ["M9", 192, 339], ["M9", 42, 389], ["M9", 92, 389], ["M9", 142, 389], ["M9", 192, 389], ["M9", 42, 439], ["M9", 92, 439], ["M9", 142, 439], ["M9", 192, 439], ["M9", 42, 489], ["M9", 92, 489], ["M9", 142, 489], ["M9", 192, 489], ["M9", 42, 539], ["M9", 92, 539], ["M9", 142, 539], ["M9", 192, 539], ["M9", 42, 589], ["M9", 92, 589], ["M9", 142, 589], ["M9", 192, 589]]
