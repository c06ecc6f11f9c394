# Placement of the solver engine

source [file join [file dirname [info script]] setup.tcl]
source $engine_dir/scan.tcl
open_stage 1_floorplan

set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# first placement, for the segment order
global_placement -timing_driven -density $place_density

# Segments join neighbouring flops, so the next pass sees their nets too.
scan_stitch $results/scan_chains.txt
global_placement -timing_driven -density $place_density -incremental

# port buffers
buffer_ports

# electrical repair and legal placement, twice, the second on legal places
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
puts $out "tni_engine after placement: SS, func mode, ideal clocks, placement parasitics"
puts $out ""
set paths [find_timing_paths -path_group clk -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set tns 0.0
foreach path $paths {
  set tns [expr {$tns + [get_property $path slack]}]
}
set line [format "clk      WNS %8.1f ps   TNS %10.1f ps   failing endpoints %d   hold WNS %7.1f ps" \
  [sta::worst_slack -max] $tns [llength $paths] [sta::worst_slack -min]]
puts $out $line
puts $line
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $results/2_place.odb
write_def $results/2_place.def

# congestion estimate, after the database is written so that it keeps no routes
global_route -allow_congestion -congestion_report_file $results/reports/2_place_congestion.rpt
