name = "pie_pipe-eco"
include = "signoff/pie_pipe.limits.toml"
design = "designs/pie_pipe_eco.json"
patience = 3

[files]
synth = "build/eco/pie_pipe/synth/pie_pipe.v"
def = "build/eco/pie_pipe/final/pie_pipe.def"
gds = "build/eco/pie_pipe/final/pie_pipe.gds"

[[mode]]
name = "func"
sdc = ["constraints/pie_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_pipe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/pie_sram_stats_pkg.sv", "build/eco/src/tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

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

[[allow]]
what = "unread_input"
names = ["desc_rsp_data[10]", "desc_rsp_data[11]", "desc_rsp_data[12]", "desc_rsp_data[13]", "desc_rsp_data[14]", "desc_rsp_data[15]", "desc_rsp_data[80]", "desc_rsp_data[81]", "desc_rsp_data[82]", "desc_rsp_data[83]", "desc_rsp_data[84]", "desc_rsp_data[85]", "desc_rsp_data[86]", "desc_rsp_data[87]", "desc_rsp_data[88]", "desc_rsp_data[89]", "desc_rsp_data[90]", "desc_rsp_data[91]", "desc_rsp_data[92]", "desc_rsp_data[93]", "desc_rsp_data[94]", "desc_rsp_data[95]", "desc_rsp_data[96]", "desc_rsp_data[97]", "desc_rsp_data[98]", "desc_rsp_data[99]", "desc_rsp_data[100]", "desc_rsp_data[101]", "desc_rsp_data[102]", "desc_rsp_data[103]", "desc_rsp_data[104]", "desc_rsp_data[105]", "desc_rsp_data[106]", "desc_rsp_data[107]", "desc_rsp_data[108]", "desc_rsp_data[109]", "desc_rsp_data[110]", "desc_rsp_data[111]", "desc_rsp_data[112]", "desc_rsp_data[113]", "desc_rsp_data[114]", "desc_rsp_data[115]", "desc_rsp_data[116]", "desc_rsp_data[117]", "desc_rsp_data[118]", "desc_rsp_data[119]", "desc_rsp_data[120]", "desc_rsp_data[121]", "desc_rsp_data[122]", "desc_rsp_data[123]", "desc_rsp_data[124]", "desc_rsp_data[125]", "desc_rsp_data[126]", "desc_rsp_data[127]", "in_tuser[50]", "in_tuser[51]", "in_tuser[52]", "in_tuser[53]", "in_tuser[54]", "in_tuser[55]", "in_tuser[56]", "in_tuser[57]", "in_tuser[58]", "in_tuser[59]", "in_tuser[60]", "in_tuser[61]", "in_tuser[62]", "in_tuser[63]"]
reason = "reserved bits of the key entry and of the input tuser, which the specification leaves unread"

# the routed partition of release 1.0 is the start; the patch's cells take free sites
[frozen]
start = "build/pie_pipe/final/pie_pipe.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["_21501_", "_21040_", "_21034_", "remap1777", "_22633_", "_22179_"]
reason = "the five-input OR and the two inverters that fed the ingress gate's enable from the tready register, and the three gates of the context busy flag's old next state, drive nothing once the ECO rebuilds that logic, so it removes them"

# bounds of the ECOs on the ingress gate and the context busy flag, derived in the plan
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 55
