# Parasitics of the engine's final layout at one corner, under the top's
# wires over one engine instance

# The top's shapes over the engine (top_wires.py) join the engine's database
# as the special wires of a ground net of their own, so that the extraction
# takes them as the grounded neighbours that it takes the engine's own
# straps for. The coupling of the engine's wires to them then ends in each
# net's ground capacitance. Only this session's copy of the database
# changes.
set corners [list $::env(COUPLING_CORNER)]
source [file join [file dirname [file dirname [file normalize [info script]]]] engine setup.tcl]
read_db $::env(ENGINE_VIEW_ODB)
source $platform/setRC.tcl

source $::env(COUPLING_RECTS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [odb::dbNet_create $block TOP_WIRES]
$net setSpecial
$net setSigType GROUND
set swire [odb::dbSWire_create $net ROUTED]
set count 0
foreach rect $top_rects {
  lassign $rect name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "coupling: no layer $name"
  }
  odb::dbSBox_create $swire $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
  incr count
}
puts "coupling: $count shapes of the top over the engine"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(COUPLING_SPEF)
