# Worst setup path to every endpoint of a placed level, SS, func, ideal clocks

set derivative [file join [file dirname [file dirname [file normalize [info script]]]] derivative]

if {$::env(PATHS_LEVEL) eq "engine"} {
  source $derivative/engine/setup.tcl
  open_stage 2_place
} else {
  source $derivative/top/setup.tcl
  load_stage 2_place
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
}

# the same estimate as the placement's own report
estimate_parasitics -placement
puts [format "paths: worst setup slack %.1f ps" [sta::worst_slack -max]]

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format full -digits 1 \
  > $::env(PATHS_REPORT)

# The count closes the report, so that a report cut short is refused.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set out [open $::env(PATHS_REPORT) a]
puts $out "paths reported: [llength $paths]"
close $out
