# Liberty model of the engine's final layout at one corner

# One corner a session, since with several loaded every view gets the slow
# clock-to-output. The constraints are read without their driving cells,
# which write_timing_model would count into every arc.
set corner $::env(ENGINE_VIEW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ENGINE_VIEW_ODB)
source $platform/setRC.tcl
read_spef $::env(ENGINE_SPEF)
set ::engine_views 1
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)

write_timing_model -library_name tni_engine_$corner -cell_name tni_engine $::env(ENGINE_LIB)
