# Poggibonsix-TNI solver engine at 1.2 GHz, hardened once and placed six
# times in the faster grade of the six-engine derivative: the specification's
# limits. Port budgets follow the top's floorplan and stand in the engine's
# own configuration.
kind = "block"
kit = "asap7"

# ceiling, not a target: twice the engine's 13,000 cells
cells = 26000

# the 3% static drop is shared: 0.6% here, 2.4% at the top
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode: clk at 1.2 GHz; the engine has no ctl_clk register
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.02499]

# scan shift at 100 MHz on clk
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# buffer power for the drop analysis: the 1.05 GHz estimate scaled to 1.2 GHz
[power]
macro_mw.fakeregfile_128x64 = 2.86
