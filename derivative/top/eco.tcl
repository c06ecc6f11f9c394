# ECO round on the routed database of tni6

# Hold at FF is judged in sessions with FF alone loaded, before and after the
# round, because with both corners loaded the divided clock can take the
# slow corner's latency up to its divider. The repair session loads both.
set step $::env(ECO_STEP)
if {$step eq "hold"} {
  set corners ff
}
source [file join [file dirname [info script]] corners.tcl]

set figures $results/reports/5_eco_figures.tcl
set eco_hold_margin 5.0
# Setup paths that the repair leaves under this slack at SS have cells
# swapped to SLVT after routing. The flat timing across both levels and
# sign-off each extract the layout on their own, and on the layout of
# release 2.0 they read the worst paths 3 to 15 ps apart from this session.
set eco_setup_margin 10.0

proc record {key value} {
  set ::figure($key) $value
  set out [open $::figures a]
  puts $out [list set ::figure($key) $value]
  close $out
}

# The SPEF is a scratch file, since the final views write their own.
proc load_parasitics {} {
  set spef $::results/5_eco_work.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc open_routed {name} {
  open_stage $name
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)
  load_parasitics
}

proc failing_endpoints {corner delay} {
  llength [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
}

proc judge {tag} {
  foreach corner $::corners {
    if {$::step eq "repair"} {
      record $tag,$corner,setup_wns [format %.1f [sta::worst_slack -corner $corner -max]]
      record $tag,$corner,setup_tns [format %.1f [sta::total_negative_slack -corner $corner -max]]
      record $tag,$corner,setup_ends [failing_endpoints $corner max]
    }
    record $tag,$corner,hold_wns [format %.1f [sta::worst_slack -corner $corner -min]]
    record $tag,$corner,hold_tns [format %.1f [sta::total_negative_slack -corner $corner -min]]
    record $tag,$corner,hold_ends [failing_endpoints $corner min]
  }
  if {$::step eq "hold"} {
    foreach key {hold_wns hold_tns hold_ends} {
      record $tag,ff_alone,$key $::figure($tag,ff,$key)
    }
    return
  }
  # The scan enable is held at 0 in func, which hides its nets from the
  # limits. Sign-off checks their slew all the same, so they are judged with
  # the enable free.
  unset_case_analysis [get_ports scan_en]
  record $tag,slew [sta::max_slew_violation_count]
  record $tag,capacitance [sta::max_capacitance_violation_count]
  record $tag,fanout [sta::max_fanout_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  record $tag,cells $cells
  record $tag,cell_area [format %.1f $area]
}

# hold at FF alone, before the round
if {$step eq "hold" && $::env(ECO_STAGE) eq "5_droute"} {
  open_routed 5_droute
  judge before
  exit
}

# hold at FF alone after the round, and the table
if {$step eq "hold"} {
  source $figures
  if {$figure(changed)} {
    open_routed 5_eco
    judge after
  } else {
    foreach key {hold_wns hold_tns hold_ends} {
      record after,ff_alone,$key $figure(before,ff_alone,$key)
    }
  }
  set rows {
    {"setup WNS, ps" ss,setup_wns}
    {"setup TNS, ps" ss,setup_tns}
    {"setup failing endpoints" ss,setup_ends}
    {"hold WNS, ps" ss,hold_wns}
    {"hold failing endpoints" ss,hold_ends}
    {"FF setup WNS, ps" ff,setup_wns}
    {"FF hold WNS, ps (FF alone)" ff_alone,hold_wns}
    {"FF hold TNS, ps (FF alone)" ff_alone,hold_tns}
    {"FF hold failing endpoints (FF alone)" ff_alone,hold_ends}
    {"FF hold WNS, ps (both corners)" ff,hold_wns}
    {"max slew violations" slew}
    {"max capacitance violations" capacitance}
    {"max fanout violations" fanout}
    {"standard cells" cells}
    {"standard cell area, um2" cell_area}
  }
  set report $results/reports/5_eco.rpt
  set out [open $report w]
  puts $out "tni6 ECO round on 5_droute: func mode, SS unless marked, extracted parasitics"
  puts $out ""
  puts $out [format "%-38s %12s %12s" check before after]
  foreach row $rows {
    lassign $row label key
    puts $out [format "%-38s %12s %12s" $label $figure(before,$key) $figure(after,$key)]
  }
  puts $out ""
  puts $out [join $figure(notes) \n]
  close $out
  set in [open $report]
  puts [read $in]
  close $in
  exit
}

# repair, SS and FF loaded
source $figures
open_routed 5_droute
judge before

set hold_fails [expr {$figure(before,ff_alone,hold_wns) < 0.0 || $figure(before,ss,hold_wns) < 0.0
  || $figure(before,ff,hold_wns) < 0.0}]
set setup_fails [expr {$figure(before,ss,setup_wns) < 0.0 || $figure(before,ff,setup_wns) < 0.0}]
set limits_fail [expr {$figure(before,slew) + $figure(before,capacitance) + $figure(before,fanout) > 0}]

# Where nothing fails, the routed database goes on as it is. The copies
# are dated now, since a copy keeps its source's time and make would then
# keep final views built from an earlier round.
if {!($hold_fails || $setup_fails || $limits_fail)} {
  foreach suffix {odb def} {
    file copy -force $results/5_droute.$suffix $results/5_eco.$suffix
    file mtime $results/5_eco.$suffix [clock seconds]
  }
  record changed 0
  foreach name [array names figure before,*] {
    record after,[string range $name 7 end] $figure($name)
  }
  record notes [list "Nothing failed, so the routed database was passed on unchanged."]
  exit
}

# The last setup misses, after routing: on the worst path below the margin,
# the cell with the largest stage delay goes to its SLVT twin, one at a
# time, until no path is under the margin. The twins have the footprint and
# pins of the cells they replace, so that no wire moves. Registers keep
# their Vt, since they launch the scan and hold paths as well. An endpoint
# with no cell left to swap is listed and passed over.
proc slvt_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    set lib_cells [get_lib_cells -quiet */${stem}SL]
    if {[llength $lib_cells]} {
      return [get_name [lindex $lib_cells 0]]
    }
  }
  return ""
}
proc swap_setup_vt {corner margin limit} {
  set swapped {}
  set stuck {}
  while {[llength $swapped] < $limit} {
    set path ""
    foreach candidate [find_timing_paths -corner $corner -path_delay max -slack_max $margin -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1] {
      if {[get_full_name [get_property $candidate endpoint]] ni $stuck} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} {
      break
    }
    set best ""
    set best_delay -1.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [get_property $pin instance]
        set master [get_property $inst ref_name]
        set twin [slvt_twin $master]
        set delay [expr {$arrival - $previous}]
        if {$twin ne "" && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] && $delay > $best_delay} {
          set best $inst
          set best_delay $delay
          set best_twin $twin
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      lappend stuck [get_full_name [get_property $path endpoint]]
      continue
    }
    replace_cell $best [lindex [get_lib_cells */$best_twin] 0]
    lappend swapped "[get_full_name $best] [get_property $best ref_name]"
  }
  return [list $swapped $stuck]
}

# cells and connections before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Repair only what fails. Without cell moves the clock tree and every cell
# that the repair does not size stay where they are.
set start [clock seconds]
global_route -start_incremental
if {$limits_fail} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
if {$setup_fails} {
  repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_last_gasp
}
if {$hold_fails} {
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
}

# Legal sites for new and resized cells, with the others locked. The placer
# takes the decap cells for fill (DPL-0037), and they stay locked too, so
# new cells go on free sites only.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    incr added
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed, or that reach an added or resized cell, lose
# their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists master_before([$inst getName])]
        || $master_before([$inst getName]) ne [[$inst getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "ECO: $added cells added, $resized resized, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $results/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]

load_parasitics
lassign [swap_setup_vt ss $eco_setup_margin 100] vt_swapped vt_stuck
foreach cell $vt_swapped {
  puts "ECO: swapped to SLVT $cell"
}

write_db $results/5_eco.odb
write_def $results/5_eco.def

# after the round, with the routed wires' parasitics, which the swaps keep
judge after
set in [open $results/reports/5_eco_drc.rpt]
set violations [regexp -all {violation type} [read $in]]
close $in
record changed 1
set repaired [concat [expr {$limits_fail ? "limits" : ""}] [expr {$setup_fails ? "setup" : ""}] \
  [expr {$hold_fails ? "hold" : ""}]]
record notes [list \
  "Repaired: [join $repaired {, }]" \
  "$added cells added, $resized resized, $rerouted nets routed again" \
  "router violations after the round: $violations" \
  [format "%d cells swapped to SLVT on setup paths under %.0f ps at SS%s" [llength $vt_swapped] $eco_setup_margin \
    [expr {[llength $vt_stuck] ? ", endpoints with no cell to swap: [join $vt_stuck {, }]" : ""}]] \
  [format "repair and routing: %.1f minutes on %d threads" $minutes $::env(PNR_THREADS)]]
