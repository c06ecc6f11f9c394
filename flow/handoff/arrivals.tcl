# Clock arrivals behind the port budgets of one mode at one corner

set corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [file normalize [info script]]] .. corners.tcl]
read_db $::env(HANDOFF_ODB)
source $platform/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)

# A generated clock's port delays are taken from its own source pin, so
# that pin's arrival is recorded beside the registers' mean.
set out [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {$mean == 0.0} {
    error "arrivals: $name has no propagated arrival at its registers"
  }
  set source 0.0
  if {[get_property $clock is_generated]} {
    set pin [lindex [get_property $clock sources] 0]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set source [expr {($late + $early) / 2.0}]
  }
  puts $out [format "clock %s mean %.3f source %.3f" $name $mean $source]
}
close $out
