# Poggibonsix-TNI scan shift mode (ps, fF)

set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk
# test_mode holds the divider gate open, so the register file shifts on clk
# and no ctl_clk is created in this mode.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# Test mode: the divider gate is held open and the reset synchronizer is
# bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# scan chains, south edge
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# functional ports, held by the tester while shifting
set held_inputs [get_ports -filter "direction == input" {s_axis_re_* m_axis_res_* s_axil_*}]
set held_outputs [get_ports -filter "direction == output" {s_axis_re_* m_axis_res_* s_axil_* ctl_phase}]
set_input_delay {*}$clk_outside -max 4000 $held_inputs
set_input_delay {*}$clk_outside -min 0 $held_inputs
set_output_delay {*}$clk_outside -max 4000 $held_outputs
set_output_delay {*}$clk_outside -min 0 $held_outputs

# reset
# With the synchronizer bypassed, rst_n reaches the reset registers directly.
# The tester keeps it steady while shifting, so it is bounded to one shift
# period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]
