# Metal revision A1: the saturating error counters and revision code 0x32 as
# a change order on revision A's routed top, with revision A's port budgets.
include = "signoff/crop_engine.limits.toml"
name = "crop_engine_eco1"
design = "designs/crop_engine_eco1.json"
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/crop_engine_eco1/synth.v"
def = "build/crop_engine_eco1/route/final.def"
gds = "build/crop_engine_eco1/final.gds"

# The change starts from revision A's routed top and keeps its ports, clock tree,
# cell places, base layers and outline: spare cells are wired, and only the
# nets that change are routed again.
[frozen]
start = "build/crop_engine/route/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "outline"]
reason = "the saturating error counters and the new revision code are wired from spare cells and tie cells of the base; no cell, filler or tap is added, moved or resized (metal only)"

[[mode]]
name = "func"
sdc = ["constraints/crop_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crop_engine_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "level_slice"
lef = "build/crop_engine/partitions/level_slice.lef"
gds = "build/level_slice/final.gds"
report = "build/signoff_level_slice/report.json"
lib = { slow = "build/crop_engine/partitions/level_slice_slow.lib", typical = "build/crop_engine/partitions/level_slice_typical.lib", fast = "build/crop_engine/partitions/level_slice_fast.lib" }

[[macro]]
name = "dispatch_reorder"
lef = "build/crop_engine/partitions/dispatch_reorder.lef"
gds = "build/dispatch_reorder/final.gds"
report = "build/signoff_dispatch_reorder/report.json"
lib = { slow = "build/crop_engine/partitions/dispatch_reorder_slow.lib", typical = "build/crop_engine/partitions/dispatch_reorder_typical.lib", fast = "build/crop_engine/partitions/dispatch_reorder_fast.lib" }

# A metal-only change: no cell added or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Whole-block power at TT on the workload, release 1.1 (an estimate on the
# typical-only SRAM views); see the specification, "Budgets", "Power and IR drop"
[[goal]]
figure = "power_mw"
max = 480

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "each raw reset pin enters a two-flop synchronizer on its own clock"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot", "axil_arprot"]
reason = "the register port ignores address bits 1:0 and does not check the protection bits"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each partition exit on every chain, and behind the lite_clk segment of chain 0"

# The saturation term dropped from the patch: the patched bench cannot reach
# saturation, so only the own saturation test catches it
[[fault]]
patch = "tests/faults/drop_saturation.patch"
build = "make eco1-source"
command = "make check-saturation-rtl"
says = "SATURATION FAIL"
