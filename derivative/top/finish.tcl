# Final database, DEF, netlist and parasitics of tni6

set corners ss
source [file join [file dirname [info script]] corners.tcl]
open_stage 5_eco

# Fill every row, with the fill of each Vt. The decap is placed before the
# detailed route, because added after routing it can break the spacing to
# wires.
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
