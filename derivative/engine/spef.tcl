# Parasitics of the engine's final layout at one corner

set corners [list $::env(ENGINE_VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ENGINE_VIEW_ODB)
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ENGINE_SPEF)
