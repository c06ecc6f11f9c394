# Global and detailed routing of tni6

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
  # supply rails 24 nm away (980 violations in the flat block). A V4 block
  # over each pin edge makes the router leave the pin on M4 first.
  set block [ord::get_db_block]
  set v4 [[ord::get_db_tech] findLayer V4]
  set pin_depth [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set blocked 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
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
  # The scan enable's nets are repaired with the enable free, since the
  # func constraints hold it at 0 and the repair skips constant nets. One of
  # them reached 366 ps at sign-off against the 320 ps limit.
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 20.0 -skip_last_gasp

  # Hold is repaired on placement estimates. The global route's estimate put
  # the clock trunk about 65 ps late at FF and took 4,500 hold buffers that
  # the routed layout did not need. The placement estimate loses about 5 ps
  # of FF hold by routing, so the margin is 15 ps. ROUTE_HOLD_MARGIN (ps)
  # changes it, only to build routed databases with misses for the ECO round.
  set hold_margin 15.0
  if {[info exists ::env(ROUTE_HOLD_MARGIN)]} {
    set hold_margin $::env(ROUTE_HOLD_MARGIN)
  }
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/reports/4_route_congestion_repaired.rpt
  estimate_parasitics -global_routing
  lappend summary [timing_line "global route, repaired"]

  write_db $results/4_route.odb
  timing_report $results/reports/4_route_timing.rpt "tni6 after global routing: func mode, SS and FF, global route parasitics"
  puts [join $summary \n]
} else {
  open_stage 4_route
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)

  # Decap goes where the drop map is deepest, before the router, which then
  # routes around it. Added after routing it broke the spacing to wires. The
  # capacitance of each cell is that of its gate pairs, 0.62 fF each as an
  # INVx1 input at TT. M8 and M9 carry no resistance in the platform, which
  # stops the analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_pdnsim_source_settings -bump_dx 40 -bump_dy 40 -bump_size 16 -bump_interval 2
  analyze_power_grid -net VDD -source_type BUMPS
  set decap_cells {
    DECAPx10_ASAP7_75t_R 6.2
    DECAPx6_ASAP7_75t_R 3.72
    DECAPx4_ASAP7_75t_R 2.48
    DECAPx2_ASAP7_75t_R 1.24
    DECAPx1_ASAP7_75t_R 0.62
  }
  insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
  global_connect

  set decaps 0
  set decap_area 0.0
  set decap_cap 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $decap_cells [$master getName]]} {
      incr decaps
      set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set decap_cap [expr {$decap_cap + [dict get $decap_cells [$master getName]]}]
    }
  }
  set decap_line [format "decap: %d cells, %.0f um2, %.1f pF" $decaps $decap_area [expr {$decap_cap / 1000.0}]]
  puts $decap_line

  set start [clock seconds]
  detailed_route -output_drc $results/reports/5_droute_drc.rpt -droute_end_iter 64 -verbose 1
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  write_db $results/5_droute.odb
  write_def $results/5_droute.def

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_droute.spef
  foreach corner $corners {
    read_spef -corner $corner $results/5_droute.spef
  }
  set summary [list [timing_line "detailed route"]]
  lappend summary [format "detailed route: %.1f minutes on %d threads" $minutes $::env(PNR_THREADS)]
  lappend summary $decap_line
  timing_report $results/reports/5_droute_timing.rpt "tni6 after detailed routing: func mode, SS and FF, extracted parasitics"
  puts [join $summary \n]
}
