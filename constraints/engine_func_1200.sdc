# Poggibonsix-TNI solver engine, faster grade, functional mode at 1.2 GHz (ps, fF)

set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 24.99 [get_clocks clk]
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
# Functional mode: every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The top drives every engine pin from a buffer beside it, and each output
# sees a few um of the top's wire and one buffer input.
if {![info exists ::engine_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# record bus from the correlator
set record_inputs [get_ports {rec_valid rec_addr* rec_data* rec_last}]
set_input_delay {*}$clk_outside -max 500 $record_inputs
set_input_delay {*}$clk_outside -min 0 $record_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports {rec_ready rec_free}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rec_ready rec_free}]

# results to the accumulator
set_input_delay {*}$clk_outside -max 500 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]
set result_outputs [get_ports -filter "direction == output && name != res_valid" res*]
set_output_delay {*}$clk_outside -max 550 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs
set_output_delay {*}$clk_outside -max 500 [get_ports res_valid]
set_output_delay {*}$clk_outside -min 0 [get_ports res_valid]

# reset, already synchronized at the top
# In release 2.0's RTL rst passes one gate to rec_ready, rec_free and
# res_valid. With its 300 ps and their 500 ps that leaves 8 ps of the 808 ps
# for the gate and the pins' buffers, so those three paths fail until rst is
# registered at the pin. These budgets need no change for that register.
set_input_delay {*}$clk_outside -max 300 [get_ports rst]
set_input_delay {*}$clk_outside -min 0 [get_ports rst]

# scan segments
# Idle in functional mode, but given a clk budget so that nothing on them is
# left untimed once the segments are stitched.
set_input_delay {*}$clk_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
