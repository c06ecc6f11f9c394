# Final database, DEF, netlist and parasitics of the solver engine

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_droute

# Fill every row, with the fill of each Vt. The decap went in before the
# detailed route.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
file copy -force $results/scan_chains.txt $results/6_final_scan_chains.txt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
