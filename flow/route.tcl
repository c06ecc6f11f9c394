# Global and detailed routing of tni

set step $::env(ROUTE_STEP)
source [file join [file dirname [info script]] corners.tcl]

proc timing_line {label} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%-26s %s  WNS %8.1f ps  TNS %11.1f ps  hold WNS %7.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  return [join $lines \n]
}

proc timing_report {file title} {
  set out [open $file w]
  puts $out $title
  puts $out [join $::summary \n]
  close $out
  foreach corner $::corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}

if {$step eq "global"} {
  open_stage 3_cts
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

  # No via into an SRAM's pins. A via in a pin gets an M4 patch that the
  # router always draws toward +x, which in an R0 macro runs into its own
  # supply rails 24 nm away (980 violations at the engine buffers). A V4 block
  # over each pin edge makes the router leave the pin on M4 first.
  set block [ord::get_db_block]
  set v4 [[ord::get_db_tech] findLayer V4]
  set pin_depth [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set blocked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set left [expr {[$box xMax] - $pin_depth}]
    } else {
      set left [$box xMin]
    }
    odb::dbObstruction_create $block $v4 $left [$box yMin] [expr {$left + $pin_depth}] [$box yMax]
    incr blocked
  }
  puts "V4 blocks over the pin edges of $blocked SRAMs"

  global_route -congestion_report_file $results/reports/4_route_congestion.rpt -verbose
  estimate_parasitics -global_routing
  set summary [list [timing_line "global route"]]

  # Repair on the routed estimates, then route the changed nets again. Setup
  # came out 15 ps worse after detailed routing than here once, so repair
  # keeps 20 ps in hand.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 20.0 -skip_last_gasp

  # Hold is repaired on placement estimates. The global route's estimate put
  # the clock trunk about 65 ps late at FF and took 4,500 hold buffers that
  # the routed layout did not need. The placement estimate loses about 5 ps
  # of FF hold by routing, so the margin is 15 ps.
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 15.0
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/reports/4_route_congestion_repaired.rpt
  estimate_parasitics -global_routing
  lappend summary [timing_line "global route, repaired"]

  write_db $results/4_route.odb
  timing_report $results/reports/4_route_timing.rpt "tni after global routing: func mode, SS and FF, global route parasitics"
  puts [join $summary \n]
} else {
  open_stage 4_route
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)

  set start [clock seconds]
  detailed_route -output_drc $results/reports/5_droute_drc.rpt -droute_end_iter 64 -verbose 1
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  write_db $results/5_droute.odb
  write_def $results/5_droute.def

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_droute.spef
  read_spef $results/5_droute.spef
  set summary [list [timing_line "detailed route"]]
  lappend summary [format "detailed route: %.1f minutes on %d threads" $minutes $::env(PNR_THREADS)]
  timing_report $results/reports/5_droute_timing.rpt "tni after detailed routing: func mode, SS and FF, extracted parasitics"
  puts [join $summary \n]
}
