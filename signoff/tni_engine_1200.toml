# Poggibonsix-TNI solver engine at 1.2 GHz, hardened once and placed six times
# in the faster grade of the six-engine derivative. Its sources are the
# grade's patched copy that 'make tni6_1200-src' writes under the build
# folder, and its bench is the top's, which tests engine 0 where it stands.
# Give '-D build=PATH' when BUILD is not build, with '-D designs=PATH' naming
# design files that point into it.
include = "signoff/tni_engine_1200.limits.toml"
design = "$designs/tni_engine_1200.json"

[vars]
build = "build"
designs = "designs"

# modes
[[mode]]
name = "func"
sdc = ["constraints/engine_func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Port budgets in functional mode. The record bus comes from the
# correlator's last stage beside the engine and the results go to the
# accumulator, so each side has a few um of the top's wire before its
# registers. The reset passes one gate to rec_ready, rec_free and res_valid.
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.3]

# scan segments in functional mode: idle, but timed on clk
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# tester budgets in shift, 40% of the 10 ns period, and the functional
# ports held by the top while shifting
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "res*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.0, 4.0]

# every port: the top's buffer beside the pin and a few um of its wire
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The engine at its own ports: records with gaps, a held result, a reset
# with a result waiting, a record's last word held behind a matrix write,
# and records that reach the saturation bound and a 27-bit energy
[[extra_bench]]
top = "tni_engine_tb"
files = ["$build/tni6_1200/src/tests/unit/engine/tni_engine_tb_cases.sv", "$build/tni6_1200/src/tests/unit/engine/tni_engine_tb.sv"]
plusargs = ["+test=directed"]

# The matrix and factor buffers: the kit's views, with our own model (the
# shipped fakeregfile model has the wrong ports). The top's SRAMs serve only
# the bench.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low, and the flow swaps in scan flops after the floorplan and stitches two segments between scan_in and scan_out after global placement"

# the engine's layout
[files]
synth = "$build/tni_engine_1200/synth/tni_engine.v"
def = "$build/tni_engine_1200/pnr/6_final.def"
gds = "$build/tni_engine_1200/pnr/6_final.gds"
