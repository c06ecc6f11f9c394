# Liberty model of the final layout at one corner

set corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [file normalize [info script]]] .. corners.tcl]
read_db $::env(HANDOFF_ODB)
source $platform/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

write_timing_model -library_name tni_$::env(HANDOFF_CORNER) -cell_name tni $::env(HANDOFF_LIB)
