# Poggibonsix-TNI six-engine derivative at 1.2 GHz, top level over six
# hardened engines. Its sources are the grade's patched copy that 'make
# tni6_1200-src' writes under the build folder. Give '-D build=PATH' when
# BUILD is not build, with '-D designs=PATH' naming design files that point
# into it.
include = ["signoff/tni6_1200.limits.toml", "signoff/tni6_1200.bumps.toml"]
design = "$designs/tni6_1200.json"

[vars]
build = "build"
designs = "designs"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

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

# the engine, hardened at its own level; the bench runs its RTL
[[macro]]
name = "tni_engine"
lef = "$build/tni_engine_1200/views/tni_engine.lef"
gds = "$build/tni_engine_1200/views/tni_engine.gds"
lib = { slow = "$build/tni_engine_1200/views/tni_engine_ss.lib", typical = "$build/tni_engine_1200/views/tni_engine_tt.lib", fast = "$build/tni_engine_1200/views/tni_engine_ff.lib" }
report = "$build/signoff/tni_engine_1200/report.json"

# SRAMs: the kit's views, with our own models (the shipped fakeregfile model
# has the wrong ports). The engines hold the two-port buffers.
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
hold = { scan_en = 0, "tni_engine/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out and the engines' scan_in pins low, and the flow swaps in scan flops after the floorplan and stitches the 16 chains, each engine's two segments among them, after global placement"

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

# the top's layout
[files]
synth = "$build/tni6_1200/synth/tni.v"
def = "$build/tni6_1200/pnr/6_final.def"
gds = "$build/tni6_1200/pnr/6_final.gds"
