include = "signoff/dispatch_reorder.limits.toml"
design = "designs/dispatch_reorder.json"

[files]
synth = "build/dispatch_reorder/synth.v"
def = "build/dispatch_reorder/route/final.def"
gds = "build/dispatch_reorder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dispatch_reorder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dispatch_reorder_shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level has the same four scan ports, and this partition has no logic that only test mode uses"
