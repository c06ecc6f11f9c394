# Parasitics of the final layout at one corner

set corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [file normalize [info script]]] .. corners.tcl]
read_db $::env(HANDOFF_ODB)
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
