# Trial global route of the placed tni6 with the engine's abstract: overflow
# by layer, and the layers on which the engines' buses cross the engines

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_place

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $results/reports/2_trial_route_congestion.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Engine interiors, a little inside the outline so that the guides of the
# pins' own gcells at the edge do not count as crossing.
set inset [expr {round(1.5 * $dbu)}]
set interiors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    set box [$inst getBBox]
    lappend interiors [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
}

# the engines' nets by bus
proc bus_of {pin} {
  if {[string match res* $pin]} {
    return result
  }
  if {[string match rec* $pin]} {
    return record
  }
  return other
}
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [list $net [bus_of [[$iterm getMTerm] getName]]]
  }
}

# per bus: nets, nets with a guide over an engine, and guide area over the
# engines by layer
set summary {}
foreach bus {result record other} {
  dict set summary $bus [dict create nets 0 crossing 0]
}
dict for {name entry} $nets {
  lassign $entry net bus
  dict with summary $bus {
    incr nets
  }
  set crossed 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    foreach interior $interiors {
      lassign $interior left bottom right top
      set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
      set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
      if {$width > 0 && $height > 0} {
        dict incr layer_area $bus,$layer [expr {$width * $height}]
        set crossed 1
      }
    }
  }
  if {$crossed} {
    dict with summary $bus {
      incr crossing
    }
  }
}

set out [open $results/reports/2_trial_route.rpt w]
foreach line [list "trial global route of tni6 over the engine abstract [file tail $::env(ENGINE_LEF)]" \
  "bus      nets  over an engine  guide area over the engines by layer (um2)"] {
  puts $out $line
  puts $line
}
foreach bus {result record other} {
  set areas {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set area 0.0
    if {[info exists layer_area] && [dict exists $layer_area $bus,$layer]} {
      set area [expr {double([dict get $layer_area $bus,$layer]) / $dbu / $dbu}]
    }
    lappend areas [format "%s %.0f" $layer $area]
  }
  set line [format "%-7s %5d  %14d  %s" $bus [dict get $summary $bus nets] [dict get $summary $bus crossing] [join $areas ", "]]
  puts $out $line
  puts $line
}
close $out
