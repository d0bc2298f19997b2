name = "pie_top-r12"
include = "signoff/pie_top.limits.toml"
design = "designs/pie_top_eco.json"
patience = 4

[files]
synth = "build/r12/pie_top/synth/pie_top.v"
def = "build/r12/pie_top/final/pie_top.def"
gds = "build/r12/pie_top/final/pie_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pie_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/pie_sram_stats_pkg.sv", "build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "pie_pipe"
lef = "build/eco/pie_pipe/views/pie_pipe.lef"
gds = "build/eco/pie_pipe/final/pie_pipe.gds"
lib = { slow = "build/eco/pie_pipe/views/pie_pipe_slow.lib", fast = "build/eco/pie_pipe/views/pie_pipe_fast.lib", typical = "build/eco/pie_pipe/views/pie_pipe_typical.lib" }
report = "build/signoff/pie_pipe-eco/report.json"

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
reason = "held from the acknowledge until the next request is taken, which is at least 31 core cycles after a core reset; the APB side loads them on its synchronized acknowledge"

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

# VDD and VSS bumps at a 50 um pitch on each rail, each a 16 um pad over an M9 strap of its
# rail, fed at nine points along that strap under the pad
[power]
sources.VDD = [["M9", 17, 6], ["M9", 17, 8], ["M9", 17, 10], ["M9", 17, 12], ["M9", 17, 14], ["M9", 17, 16], ["M9", 17, 18], ["M9", 17, 20], ["M9", 17, 22], ["M9", 67, 6], ["M9", 67, 8], ["M9", 67, 10], ["M9", 67, 12], ["M9", 67, 14], ["M9", 67, 16], ["M9", 67, 18], ["M9", 67, 20], ["M9", 67, 22], ["M9", 117, 6], ["M9", 117, 8], ["M9", 117, 10], ["M9", 117, 12], ["M9", 117, 14], ["M9", 117, 16], ["M9", 117, 18], ["M9", 117, 20], ["M9", 117, 22], ["M9", 167, 6], ["M9", 167, 8], ["M9", 167, 10], ["M9", 167, 12], ["M9", 167, 14], ["M9", 167, 16], ["M9", 167, 18], ["M9", 167, 20], ["M9", 167, 22], ["M9", 17, 56], ["M9", 17, 58], ["M9", 17, 60], ["M9", 17, 62], ["M9", 17, 64], ["M9", 17, 66], ["M9", 17, 68], ["M9", 17, 70], ["M9", 17, 72], ["M9", 67, 56], ["M9", 67, 58], ["M9", 67, 60], ["M9", 67, 62], ["M9", 67, 64], ["M9", 67, 66], ["M9", 67, 68], ["M9", 67, 70], ["M9", 67, 72], ["M9", 117, 56], ["M9", 117, 58], ["M9", 117, 60], ["M9", 117, 62], ["M9", 117, 64], ["M9", 117, 66], ["M9", 117, 68], ["M9", 117, 70], ["M9", 117, 72], ["M9", 167, 56], ["M9", 167, 58], ["M9", 167, 60], ["M9", 167, 62], ["M9", 167, 64], ["M9", 167, 66], ["M9", 167, 68], ["M9", 167, 70], ["M9", 167, 72], ["M9", 17, 106], ["M9", 17, 108], ["M9", 17, 110], ["M9", 17, 112], ["M9", 17, 114], ["M9", 17, 116], ["M9", 17, 118], ["M9", 17, 120], ["M9", 17, 122], ["M9", 67, 106], ["M9", 67, 108], ["M9", 67, 110], ["M9", 67, 112], ["M9", 67, 114], ["M9", 67, 116], ["M9", 67, 118], ["M9", 67, 120], ["M9", 67, 122], ["M9", 117, 106], ["M9", 117, 108], ["M9", 117, 110], ["M9", 117, 112], ["M9", 117, 114], ["M9", 117, 116], ["M9", 117, 118], ["M9", 117, 120], ["M9", 117, 122], ["M9", 167, 106], ["M9", 167, 108], ["M9", 167, 110], ["M9", 167, 112], ["M9", 167, 114], ["M9", 167, 116], ["M9", 167, 118], ["M9", 167, 120], ["M9", 167, 122], ["M9", 17, 156], ["M9", 17, 158], ["M9", 17, 160], ["M9", 17, 162], ["M9", 17, 164], ["M9", 17, 166], ["M9", 17, 168], ["M9", 17, 170], ["M9", 17, 172], ["M9", 67, 156], ["M9", 67, 158], ["M9", 67, 160], ["M9", 67, 162], ["M9", 67, 164], ["M9", 67, 166], ["M9", 67, 168], ["M9", 67, 170], ["M9", 67, 172], ["M9", 117, 156], ["M9", 117, 158], ["M9", 117, 160], ["M9", 117, 162], ["M9", 117, 164], ["M9", 117, 166], ["M9", 117, 168], ["M9", 117, 170], ["M9", 117, 172], ["M9", 167, 156], ["M9", 167, 158], ["M9", 167, 160], ["M9", 167, 162], ["M9", 167, 164], ["M9", 167, 166], ["M9", 167, 168], ["M9", 167, 170], ["M9", 167, 172], ["M9", 17, 206], ["M9", 17, 208], ["M9", 17, 210], ["M9", 17, 212], ["M9", 17, 214], ["M9", 17, 216], ["M9", 17, 218], ["M9", 17, 220], ["M9", 17, 222], ["M9", 67, 206], ["M9", 67, 208], ["M9", 67, 210], ["M9", 67, 212], ["M9", 67, 214], ["M9", 67, 216], ["M9", 67, 218], ["M9", 67, 220], ["M9", 67, 222], ["M9", 117, 206], ["M9", 117, 208], ["M9", 117, 210], ["M9", 117, 212], ["M9", 117, 214], ["M9", 117, 216], ["M9", 117, 218], ["M9", 117, 220], ["M9", 117, 222], ["M9", 167, 206], ["M9", 167, 208], ["M9", 167, 210], ["M9", 167, 212], ["M9", 167, 214], ["M9", 167, 216], ["M9", 167, 218], ["M9", 167, 220], ["M9", 167, 222], ["M9", 17, 256], ["M9", 17, 258], ["M9", 17, 260], ["M9", 17, 262], ["M9", 17, 264], ["M9", 17, 266], ["M9", 17, 268], ["M9", 17, 270], ["M9", 17, 272], ["M9", 67, 256], ["M9", 67, 258], ["M9", 67, 260], ["M9", 67, 262], ["M9", 67, 264], ["M9", 67, 266], ["M9", 67, 268], ["M9", 67, 270], ["M9", 67, 272], ["M9", 117, 256], ["M9", 117, 258], ["M9", 117, 260], ["M9", 117, 262], ["M9", 117, 264], ["M9", 117, 266], ["M9", 117, 268], ["M9", 117, 270], ["M9", 117, 272], ["M9", 167, 256], ["M9", 167, 258], ["M9", 167, 260], ["M9", 167, 262], ["M9", 167, 264], ["M9", 167, 266], ["M9", 167, 268], ["M9", 167, 270], ["M9", 167, 272], ["M9", 17, 306], ["M9", 17, 308], ["M9", 17, 310], ["M9", 17, 312], ["M9", 17, 314], ["M9", 17, 316], ["M9", 17, 318], ["M9", 17, 320], ["M9", 17, 322], ["M9", 67, 306], ["M9", 67, 308], ["M9", 67, 310], ["M9", 67, 312], ["M9", 67, 314], ["M9", 67, 316], ["M9", 67, 318], ["M9", 67, 320], ["M9", 67, 322], ["M9", 117, 306], ["M9", 117, 308], ["M9", 117, 310], ["M9", 117, 312], ["M9", 117, 314], ["M9", 117, 316], ["M9", 117, 318], ["M9", 117, 320], ["M9", 117, 322], ["M9", 167, 306], ["M9", 167, 308], ["M9", 167, 310], ["M9", 167, 312], ["M9", 167, 314], ["M9", 167, 316], ["M9", 167, 318], ["M9", 167, 320], ["M9", 167, 322], ["M9", 17, 356], ["M9", 17, 358], ["M9", 17, 360], ["M9", 17, 362], ["M9", 17, 364], ["M9", 17, 366], ["M9", 17, 368], ["M9", 17, 370], ["M9", 17, 372], ["M9", 67, 356], ["M9", 67, 358], ["M9", 67, 360], ["M9", 67, 362], ["M9", 67, 364], ["M9", 67, 366], ["M9", 67, 368], ["M9", 67, 370], ["M9", 67, 372], ["M9", 117, 356], ["M9", 117, 358], ["M9", 117, 360], ["M9", 117, 362], ["M9", 117, 364], ["M9", 117, 366], ["M9", 117, 368], ["M9", 117, 370], ["M9", 117, 372], ["M9", 167, 356], ["M9", 167, 358], ["M9", 167, 360], ["M9", 167, 362], ["M9", 167, 364], ["M9", 167, 366], ["M9", 167, 368], ["M9", 167, 370], ["M9", 167, 372], ["M9", 17, 406], ["M9", 17, 408], ["M9", 17, 410], ["M9", 17, 412], ["M9", 17, 414], ["M9", 17, 416], ["M9", 17, 418], ["M9", 17, 420], ["M9", 17, 422], ["M9", 67, 406], ["M9", 67, 408], ["M9", 67, 410], ["M9", 67, 412], ["M9", 67, 414], ["M9", 67, 416], ["M9", 67, 418], ["M9", 67, 420], ["M9", 67, 422], ["M9", 117, 406], ["M9", 117, 408], ["M9", 117, 410], ["M9", 117, 412], ["M9", 117, 414], ["M9", 117, 416], ["M9", 117, 418], ["M9", 117, 420], ["M9", 117, 422], ["M9", 167, 406], ["M9", 167, 408], ["M9", 167, 410], ["M9", 167, 412], ["M9", 167, 414], ["M9", 167, 416], ["M9", 167, 418], ["M9", 167, 420], ["M9", 167, 422], ["M9", 17, 456], ["M9", 17, 458], ["M9", 17, 460], ["M9", 17, 462], ["M9", 17, 464], ["M9", 17, 466], ["M9", 17, 468], ["M9", 17, 470], ["M9", 17, 472], ["M9", 67, 456], ["M9", 67, 458], ["M9", 67, 460], ["M9", 67, 462], ["M9", 67, 464], ["M9", 67, 466], ["M9", 67, 468], ["M9", 67, 470], ["M9", 67, 472], ["M9", 117, 456], ["M9", 117, 458], ["M9", 117, 460], ["M9", 117, 462], ["M9", 117, 464], ["M9", 117, 466], ["M9", 117, 468], ["M9", 117, 470], ["M9", 117, 472], ["M9", 167, 456], ["M9", 167, 458], ["M9", 167, 460], ["M9", 167, 462], ["M9", 167, 464], ["M9", 167, 466], ["M9", 167, 468], ["M9", 167, 470], ["M9", 167, 472], ["M9", 17, 506], ["M9", 17, 508], ["M9", 17, 510], ["M9", 17, 512], ["M9", 17, 514], ["M9", 17, 516], ["M9", 17, 518], ["M9", 17, 520], ["M9", 17, 522], ["M9", 67, 506], ["M9", 67, 508], ["M9", 67, 510], ["M9", 67, 512], ["M9", 67, 514], ["M9", 67, 516], ["M9", 67, 518], ["M9", 67, 520], ["M9", 67, 522], ["M9", 117, 506], ["M9", 117, 508], ["M9", 117, 510], ["M9", 117, 512], ["M9", 117, 514], ["M9", 117, 516], ["M9", 117, 518], ["M9", 117, 520], ["M9", 117, 522], ["M9", 167, 506], ["M9", 167, 508], ["M9", 167, 510], ["M9", 167, 512], ["M9", 167, 514], ["M9", 167, 516], ["M9", 167, 518], ["M9", 167, 520], ["M9", 167, 522], ["M9", 17, 556], ["M9", 17, 558], ["M9", 17, 560], ["M9", 17, 562], ["M9", 17, 564], ["M9", 17, 566], ["M9", 17, 568], ["M9", 17, 570], ["M9", 17, 572], ["M9", 67, 556], ["M9", 67, 558], ["M9", 67, 560], ["M9", 67, 562], ["M9", 67, 564], ["M9", 67, 566], ["M9", 67, 568], ["M9", 67, 570], ["M9", 67, 572], ["M9", 117, 556], ["M9", 117, 558], ["M9", 117, 560], ["M9", 117, 562], ["M9", 117, 564], ["M9", 117, 566], ["M9", 117, 568], ["M9", 117, 570], ["M9", 117, 572], ["M9", 167, 556], ["M9", 167, 558], ["M9", 167, 560], ["M9", 167, 562], ["M9", 167, 564], ["M9", 167, 566], ["M9", 167, 568], ["M9", 167, 570], ["M9", 167, 572]]
sources.VSS = [["M9", 42, 31], ["M9", 42, 33], ["M9", 42, 35], ["M9", 42, 37], ["M9", 42, 39], ["M9", 42, 41], ["M9", 42, 43], ["M9", 42, 45], ["M9", 42, 47], ["M9", 92, 31], ["M9", 92, 33], ["M9", 92, 35], ["M9", 92, 37], ["M9", 92, 39], ["M9", 92, 41], ["M9", 92, 43], ["M9", 92, 45], ["M9", 92, 47], ["M9", 142, 31], ["M9", 142, 33], ["M9", 142, 35], ["M9", 142, 37], ["M9", 142, 39], ["M9", 142, 41], ["M9", 142, 43], ["M9", 142, 45], ["M9", 142, 47], ["M9", 192, 31], ["M9", 192, 33], ["M9", 192, 35], ["M9", 192, 37], ["M9", 192, 39], ["M9", 192, 41], ["M9", 192, 43], ["M9", 192, 45], ["M9", 192, 47], ["M9", 42, 81], ["M9", 42, 83], ["M9", 42, 85], ["M9", 42, 87], ["M9", 42, 89], ["M9", 42, 91], ["M9", 42, 93], ["M9", 42, 95], ["M9", 42, 97], ["M9", 92, 81], ["M9", 92, 83], ["M9", 92, 85], ["M9", 92, 87], ["M9", 92, 89], ["M9", 92, 91], ["M9", 92, 93], ["M9", 92, 95], ["M9", 92, 97], ["M9", 142, 81], ["M9", 142, 83], ["M9", 142, 85], ["M9", 142, 87], ["M9", 142, 89], ["M9", 142, 91], ["M9", 142, 93], ["M9", 142, 95], ["M9", 142, 97], ["M9", 192, 81], ["M9", 192, 83], ["M9", 192, 85], ["M9", 192, 87], ["M9", 192, 89], ["M9", 192, 91], ["M9", 192, 93], ["M9", 192, 95], ["M9", 192, 97], ["M9", 42, 131], ["M9", 42, 133], ["M9", 42, 135], ["M9", 42, 137], ["M9", 42, 139], ["M9", 42, 141], ["M9", 42, 143], ["M9", 42, 145], ["M9", 42, 147], ["M9", 92, 131], ["M9", 92, 133], ["M9", 92, 135], ["M9", 92, 137], ["M9", 92, 139], ["M9", 92, 141], ["M9", 92, 143], ["M9", 92, 145], ["M9", 92, 147], ["M9", 142, 131], ["M9", 142, 133], ["M9", 142, 135], ["M9", 142, 137], ["M9", 142, 139], ["M9", 142, 141], ["M9", 142, 143], ["M9", 142, 145], ["M9", 142, 147], ["M9", 192, 131], ["M9", 192, 133], ["M9", 192, 135], ["M9", 192, 137], ["M9", 192, 139], ["M9", 192, 141], ["M9", 192, 143], ["M9", 192, 145], ["M9", 192, 147], ["M9", 42, 181], ["M9", 42, 183], ["M9", 42, 185], ["M9", 42, 187], ["M9", 42, 189], ["M9", 42, 191], ["M9", 42, 193], ["M9", 42, 195], ["M9", 42, 197], ["M9", 92, 181], ["M9", 92, 183], ["M9", 92, 185], ["M9", 92, 187], ["M9", 92, 189], ["M9", 92, 191], ["M9", 92, 193], ["M9", 92, 195], ["M9", 92, 197], ["M9", 142, 181], ["M9", 142, 183], ["M9", 142, 185], ["M9", 142, 187], ["M9", 142, 189], ["M9", 142, 191], ["M9", 142, 193], ["M9", 142, 195], ["M9", 142, 197], ["M9", 192, 181], ["M9", 192, 183], ["M9", 192, 185], ["M9", 192, 187], ["M9", 192, 189], ["M9", 192, 191], ["M9", 192, 193], ["M9", 192, 195], ["M9", 192, 197], ["M9", 42, 231], ["M9", 42, 233], ["M9", 42, 235], ["M9", 42, 237], ["M9", 42, 239], ["M9", 42, 241], ["M9", 42, 243], ["M9", 42, 245], ["M9", 42, 247], ["M9", 92, 231], ["M9", 92, 233], ["M9", 92, 235], ["M9", 92, 237], ["M9", 92, 239], ["M9", 92, 241], ["M9", 92, 243], ["M9", 92, 245], ["M9", 92, 247], ["M9", 142, 231], ["M9", 142, 233], ["M9", 142, 235], ["M9", 142, 237], ["M9", 142, 239], ["M9", 142, 241], ["M9", 142, 243], ["M9", 142, 245], ["M9", 142, 247], ["M9", 192, 231], ["M9", 192, 233], ["M9", 192, 235], ["M9", 192, 237], ["M9", 192, 239], ["M9", 192, 241], ["M9", 192, 243], ["M9", 192, 245], ["M9", 192, 247], ["M9", 42, 281], ["M9", 42, 283], ["M9", 42, 285], ["M9", 42, 287], ["M9", 42, 289], ["M9", 42, 291], ["M9", 42, 293], ["M9", 42, 295], ["M9", 42, 297], ["M9", 92, 281], ["M9", 92, 283], ["M9", 92, 285], ["M9", 92, 287], ["M9", 92, 289], ["M9", 92, 291], ["M9", 92, 293], ["M9", 92, 295], ["M9", 92, 297], ["M9", 142, 281], ["M9", 142, 283], ["M9", 142, 285], ["M9", 142, 287], ["M9", 142, 289], ["M9", 142, 291], ["M9", 142, 293], ["M9", 142, 295], ["M9", 142, 297], ["M9", 192, 281], ["M9", 192, 283], ["M9", 192, 285], ["M9", 192, 287], ["M9", 192, 289], ["M9", 192, 291], ["M9", 192, 293], ["M9", 192, 295], ["M9", 192, 297], ["M9", 42, 331], ["M9", 42, 333], ["M9", 42, 335], ["M9", 42, 337], ["M9", 42, 339], ["M9", 42, 341], ["M9", 42, 343], ["M9", 42, 345], ["M9", 42, 347], ["M9", 92, 331], ["M9", 92, 333], ["M9", 92, 335], ["M9", 92, 337], ["M9", 92, 339], ["M9", 92, 341], ["M9", 92, 343], ["M9", 92, 345], ["M9", 92, 347], ["M9", 142, 331], ["M9", 142, 333], ["M9", 142, 335], ["M9", 142, 337], ["M9", 142, 339], ["M9", 142, 341], ["M9", 142, 343], ["M9", 142, 345], ["M9", 142, 347], ["M9", 192, 331], ["M9", 192, 333], ["M9", 192, 335], ["M9", 192, 337], ["M9", 192, 339], ["M9", 192, 341], ["M9", 192, 343], ["M9", 192, 345], ["M9", 192, 347], ["M9", 42, 381], ["M9", 42, 383], ["M9", 42, 385], ["M9", 42, 387], ["M9", 42, 389], ["M9", 42, 391], ["M9", 42, 393], ["M9", 42, 395], ["M9", 42, 397], ["M9", 92, 381], ["M9", 92, 383], ["M9", 92, 385], ["M9", 92, 387], ["M9", 92, 389], ["M9", 92, 391], ["M9", 92, 393], ["M9", 92, 395], ["M9", 92, 397], ["M9", 142, 381], ["M9", 142, 383], ["M9", 142, 385], ["M9", 142, 387], ["M9", 142, 389], ["M9", 142, 391], ["M9", 142, 393], ["M9", 142, 395], ["M9", 142, 397], ["M9", 192, 381], ["M9", 192, 383], ["M9", 192, 385], ["M9", 192, 387], ["M9", 192, 389], ["M9", 192, 391], ["M9", 192, 393], ["M9", 192, 395], ["M9", 192, 397], ["M9", 42, 431], ["M9", 42, 433], ["M9", 42, 435], ["M9", 42, 437], ["M9", 42, 439], ["M9", 42, 441], ["M9", 42, 443], ["M9", 42, 445], ["M9", 42, 447], ["M9", 92, 431], ["M9", 92, 433], ["M9", 92, 435], ["M9", 92, 437], ["M9", 92, 439], ["M9", 92, 441], ["M9", 92, 443], ["M9", 92, 445], ["M9", 92, 447], ["M9", 142, 431], ["M9", 142, 433], ["M9", 142, 435], ["M9", 142, 437], ["M9", 142, 439], ["M9", 142, 441], ["M9", 142, 443], ["M9", 142, 445], ["M9", 142, 447], ["M9", 192, 431], ["M9", 192, 433], ["M9", 192, 435], ["M9", 192, 437], ["M9", 192, 439], ["M9", 192, 441], ["M9", 192, 443], ["M9", 192, 445], ["M9", 192, 447], ["M9", 42, 481], ["M9", 42, 483], ["M9", 42, 485], ["M9", 42, 487], ["M9", 42, 489], ["M9", 42, 491], ["M9", 42, 493], ["M9", 42, 495], ["M9", 42, 497], ["M9", 92, 481], ["M9", 92, 483], ["M9", 92, 485], ["M9", 92, 487], ["M9", 92, 489], ["M9", 92, 491], ["M9", 92, 493], ["M9", 92, 495], ["M9", 92, 497], ["M9", 142, 481], ["M9", 142, 483], ["M9", 142, 485], ["M9", 142, 487], ["M9", 142, 489], ["M9", 142, 491], ["M9", 142, 493], ["M9", 142, 495], ["M9", 142, 497], ["M9", 192, 481], ["M9", 192, 483], ["M9", 192, 485], ["M9", 192, 487], ["M9", 192, 489], ["M9", 192, 491], ["M9", 192, 493], ["M9", 192, 495], ["M9", 192, 497], ["M9", 42, 531], ["M9", 42, 533], ["M9", 42, 535], ["M9", 42, 537], ["M9", 42, 539], ["M9", 42, 541], ["M9", 42, 543], ["M9", 42, 545], ["M9", 42, 547], ["M9", 92, 531], ["M9", 92, 533], ["M9", 92, 535], ["M9", 92, 537], ["M9", 92, 539], ["M9", 92, 541], ["M9", 92, 543], ["M9", 92, 545], ["M9", 92, 547], ["M9", 142, 531], ["M9", 142, 533], ["M9", 142, 535], ["M9", 142, 537], ["M9", 142, 539], ["M9", 142, 541], ["M9", 142, 543], ["M9", 142, 545], ["M9", 142, 547], ["M9", 192, 531], ["M9", 192, 533], ["M9", 192, 535], ["M9", 192, 537], ["M9", 192, 539], ["M9", 192, 541], ["M9", 192, 543], ["M9", 192, 545], ["M9", 192, 547], ["M9", 42, 581], ["M9", 42, 583], ["M9", 42, 585], ["M9", 42, 587], ["M9", 42, 589], ["M9", 42, 591], ["M9", 42, 593], ["M9", 42, 595], ["M9", 42, 597], ["M9", 92, 581], ["M9", 92, 583], ["M9", 92, 585], ["M9", 92, 587], ["M9", 92, 589], ["M9", 92, 591], ["M9", 92, 593], ["M9", 92, 595], ["M9", 92, 597], ["M9", 142, 581], ["M9", 142, 583], ["M9", 142, 585], ["M9", 142, 587], ["M9", 142, 589], ["M9", 142, 591], ["M9", 142, 593], ["M9", 142, 595], ["M9", 142, 597], ["M9", 192, 581], ["M9", 192, 583], ["M9", 192, 585], ["M9", 192, 587], ["M9", 192, 589], ["M9", 192, 591], ["M9", 192, 593], ["M9", 192, 595], ["M9", 192, 597]]

# the top is laid out anew, with the ports, pins, pin order and outline of release 1.0
[frozen]
start = "build/pie_top/final/pie_top.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the routed top's cells, against the target of the release's area recovery
[[goal]]
figure = "placed_cells"
max = 45000
