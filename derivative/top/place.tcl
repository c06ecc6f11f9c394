# Placement of tni6

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $top_dir/scan.tcl
load_stage 1_floorplan

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# placement groups of a grade, where make names a file of them
if {[info exists ::env(PLACE_GROUPS)] && $::env(PLACE_GROUPS) ne ""} {
  source $::env(PLACE_GROUPS)
}

# first placement, for the chain order
global_placement -timing_driven -density $place_density

# Chains join neighbouring flops, so the next pass sees their nets too.
tni6_scan_stitch $results/scan_chains.txt
global_placement -timing_driven -density $place_density -incremental

# port buffers
buffer_ports

# Electrical repair and legal placement, twice, as in the flat flow.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# timing at SS in func, ideal clocks
estimate_parasitics -placement
set report $results/reports/2_place_timing.rpt
set out [open $report w]
puts $out "tni6 after placement: SS, func mode, ideal clocks, placement parasitics"
puts $out [expr {$engine_timed ? "engine view: $::env(ENGINE_LIB_SS)" : "engine view: none, paths through the engine pins are not timed"}]
puts $out ""
foreach clock {clk ctl_clk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set line [format "%-8s WNS %8.1f ps   TNS %10.1f ps   failing endpoints %d" $clock $wns $tns [llength $paths]]
  puts $out $line
  puts $line
}
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $results/2_place.odb
write_def $results/2_place.def

# congestion estimate, after the database is written so that it keeps no routes
global_route -allow_congestion -congestion_report_file $results/reports/2_place_congestion.rpt
