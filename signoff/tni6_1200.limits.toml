# Poggibonsix-TNI six-engine derivative at 1.2 GHz, top level over six
# hardened engines: the specification's limits for the faster grade
kind = "block"
kit = "asap7"

# ceiling, not a target: twice this level's own 49,000 cells (the block less
# its engines), since synthesis settings alone move the count by about half
cells = 98000

# The 3% static drop is shared: 2.4% here, 0.6% inside each engine. At
# 1.05 GHz the levels measured 1.79% and 0.25%, and power grows with the clock.
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode: clk at 1.2 GHz, ctl_clk divided by two from it
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.02499]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.04998]

# scan shift at 100 MHz on clk; the divider gate is held open, so ctl_clk flops shift on clk
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# REs in from the FFT, west edge
[[timing.port]]
name = "s_axis_re_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# results out to the measurement DMA, east edge
[[timing.port]]
name = "m_axis_res_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# phase of ctl_clk for the register bus, a clk output of its own
[[timing.port]]
name = "ctl_phase"
modes = ["func"]
output_ns = [0.0, 0.500]

# register bus on ctl_clk, north edge
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# every port, clocks too: a neighbouring block's buffer and about 25 um of wire
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for the drop analysis: the 1.05 GHz estimates scaled to 1.2 GHz;
# the engines' own runs give theirs
[power]
macro_mw.fakeram_256x128 = 4.57
macro_mw.fakeram_256x64 = 3.43
macro_mw.fakeram7_256x32 = 2.29

# one level signs off up to about 110,000 synthesized cells on this machine
[[goal]]
figure = "synth_cells"
max = 110000

# six engines sustain one 16-cell tile every 176 cycles
[[goal]]
figure = "bench_engines"
min = 6
max = 6

[[goal]]
figure = "bench_tile_interval"
max = 176

[[goal]]
figure = "engine_cycles_per_tile"
value = "bench_tile_interval * bench_engines"
max = 1056
