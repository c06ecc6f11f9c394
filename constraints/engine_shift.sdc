# Poggibonsix-TNI solver engine, scan shift mode (ps, fF)

set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk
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

# The two-port buffers have a typical view only and take 10%. The list is
# tested first because an empty one would derate every cell.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*" *]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# mode
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
if {![info exists ::engine_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# scan segments
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# functional ports, held by the top while shifting
set held_inputs [get_ports -filter "direction == input" {rst rec_* res_ready}]
set held_outputs [get_ports -filter "direction == output" {rec_* res*}]
set_input_delay {*}$clk_outside -max 4000 $held_inputs
set_input_delay {*}$clk_outside -min 0 $held_inputs
set_output_delay {*}$clk_outside -max 4000 $held_outputs
set_output_delay {*}$clk_outside -min 0 $held_outputs
