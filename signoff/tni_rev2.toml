# Poggibonsix-TNI flat top level, register revision 2 as a metal-only ECO.
# The design is the patched copy that 'make eco-src' writes under the build
# folder. Give '-D build=PATH' when BUILD is not build.
include = ["signoff/tni.limits.toml", "signoff/tni.bumps.toml"]
# In whole runs on a loaded machine the rtl check of this 88,000-cell block
# read the RTL by its optimised path and proved with a conflict limit of 100
# instead of 3,000, and left the engines' clock gate copies without a
# partner; alone it read the written RTL and passed. Every time-out of
# sign-off's tools is three times its default, so that load does not cut
# the proof short (run record "Release 1.2's rtl check under load").
patience = 3
design = "$build/eco/src/design.json"

[vars]
build = "build"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode: idle, but timed on clk like the RE stream
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# tester budgets in shift, 40% of the 10 ns period at every data port
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axis_re_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "m_axis_res_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ctl_phase"
modes = ["shift"]
output_ns = [0.0, 4.0]

# SRAMs: the kit's views, with our own models (the shipped fakeregfile model
# has the wrong ports)
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer and the tester holds rst_n steady while shifting"

# ports that no register reads
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[15]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1:0 are ignored, and no register has a field in write data bits 15 or 27 to 31 (Poggibonsix-TNI interface, Registers)"

# the ECO's layout, built by make eco on the rebuilt release 1.1 layout
[files]
synth = "$build/eco/synth/tni.v"
def = "$build/eco/pnr/rev2_final.def"
gds = "$build/eco/pnr/rev2_final.gds"

# Base layers, pins and outline as release 1.1 left them, and the supply
# layers above M7 untouched.
[frozen]
start = "$build/pnr/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only ECO of register revision 2 on the release 1.1 base layers"

# A metal-only ECO adds, moves, resizes and removes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
