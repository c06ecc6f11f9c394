# Poggibonsix-TNI faster grade, functional mode at 1.2 GHz (ps, fF)

set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 24.99 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ctl_clk
# Generated on the output of the divider's clock gate, which passes every
# other clk pulse, so the register bus sees a 1,666 ps period with a
# 416.5 ps high phase. It sits on the gate and not on the enable register,
# so the tree builder sees an ordinary gated branch.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_divider*]
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup 49.98 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only and take 10%. The list is tested first
# because an empty one would derate every cell.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*" *]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# mode
# Functional mode: no scan shift and the reset synchronizer in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ctl_outside [at_mean_arrival ctl_clk]

# RE stream, west edge
set re_inputs [get_ports -filter "direction == input" s_axis_re_*]
set_input_delay {*}$clk_outside -max 400 $re_inputs
set_input_delay {*}$clk_outside -min 0 $re_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports s_axis_re_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_re_tready]

# result stream, east edge
set res_outputs [get_ports -filter "direction == output" m_axis_res_*]
set_input_delay {*}$clk_outside -max 500 [get_ports m_axis_res_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_res_tready]
set_output_delay {*}$clk_outside -max 500 $res_outputs
set_output_delay {*}$clk_outside -min 0 $res_outputs

# ctl_clk phase, north edge
set_output_delay {*}$clk_outside -max 500 [get_ports ctl_phase]
set_output_delay {*}$clk_outside -min 0 [get_ports ctl_phase]

# AXI4-Lite, north edge
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$ctl_outside -max 800 $axil_inputs
set_input_delay {*}$ctl_outside -min 0 $axil_inputs
set_output_delay {*}$ctl_outside -max 800 $axil_outputs
set_output_delay {*}$ctl_outside -min 0 $axil_outputs

# scan ports
# Idle in functional mode, but given a clk budget so that nothing on them is
# left untimed once the chains are stitched.
set_input_delay {*}$clk_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asynchronous and reaches only the synchronizer's clear pins in this
# mode. Its assertion must still spread within one clk period, and hold has no
# meaning for it.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]
