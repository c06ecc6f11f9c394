# Clock insertion and skew of tni6 by domain, SRAM group and engine, one
# corner a run

set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
if {$corner ni {ss ff}} {
  error "clock report: corner must be ss or ff, not '$corner'"
}
set corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]
open_stage $stage
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# parasitics: extracted once routed, else estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $results/clock_${stage}_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# limits (ps)
set insertion_limit {clk 380.0 ctl_clk 450.0}
set skew_limit 60.0
set single_port_delay 40.0

set groups {
  input_buffer   {u_re_in.g_bank*}
  pilot_ring     {u_pilot.g_ring*}
  accumulators   {u_accum.g_set*}
  ci_buffers     {u_rank.g_set*}
}

# The engines' registers are taken at the clock pin's arrival plus the
# engine's own insertion at the corner, from the engine's clock report.
# Flat timing over both levels' parasitics gives the exact figure.
set engine_delay [dict get [list ss $engine_insertion ff $engine_insertion_ff] $corner]

# A pin's clock arrival is taken midway between its early and late arrival,
# so the derates do not count as skew.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# A tree must stand: a bare clock net has no buffer in its fanout.
set tree_cells 0
foreach inst [get_cells -hierarchical *] {
  if {[string match clk_tap_* [get_name $inst]]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  error "clock report: $stage has no clock taps, so no tree to report"
}

# Register sinks by domain. The master clock reaches the divided clock's
# registers too, and the engines' clock pins count as registers in their
# timing view, so both are left out of clk's list.
set arrivals {}
set ctl_pins {}
foreach pin [all_registers -clock ctl_clk -clock_pins] {
  dict set ctl_pins [get_full_name $pin] 1
}
foreach clock {clk ctl_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fake* $master] || $master eq $engine_master} {
      continue
    }
    if {$clock eq "clk" && [dict exists $ctl_pins [get_full_name $pin]]} {
      continue
    }
    lappend times [arrival $pin]
  }
  if {[llength $times] == 0} {
    error "clock report: no registers on $clock"
  }
  dict set arrivals $clock $times
}

# SRAM sinks at pin arrival plus the internal delay
set group_arrivals {}
foreach {group pattern} $groups {
  set times {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" $pattern] {
    set master [get_property $cell ref_name]
    set internal $single_port_delay
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match *clk [get_property $pin lib_pin_name]]} {
        continue
      }
      lappend times [expr {[arrival $pin] + $internal}]
    }
  }
  if {[llength $times] == 0} {
    error "clock report: no SRAM clock pins in group $group"
  }
  dict set group_arrivals $group $times
}

# engine pins and their registers
set engine_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $engine_master" *] {
  lappend engine_pins [arrival [get_pins -of_objects $cell -filter "lib_pin_name == $clock_port"]]
}
if {[llength $engine_pins] == 0} {
  error "clock report: no engine clock pins"
}
set engine_registers [lmap time $engine_pins {expr {$time + $engine_delay}}]

# figures, one a line
set report [open $results/reports/clock_${stage}_$corner.rpt w]
set misses 0
proc figure {key value limit} {
  global report misses
  set verdict ok
  if {$limit ne "" && $value > $limit} {
    set verdict MISS
    incr misses
  }
  set line [format "%-44s %8.1f ps  limit %6s  %s" $key $value $limit $verdict]
  puts $line
  puts $report $line
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc max {values} {
  return [tcl::mathfunc::max {*}$values]
}
proc min {values} {
  return [tcl::mathfunc::min {*}$values]
}

puts $report "clock insertion and skew of tni6, $stage, corner $corner, ps"
foreach clock {clk ctl_clk} {
  set registers [dict get $arrivals $clock]
  set all $registers
  if {$clock eq "clk"} {
    foreach times [dict values $group_arrivals] {
      lappend all {*}$times
    }
    lappend all {*}$engine_registers
  }
  figure clock-$corner-$clock-registers-mean [mean $registers] ""
  figure clock-$corner-$clock-insertion [max $all] [dict get $insertion_limit $clock]
  figure clock-$corner-$clock-skew [expr {[max $all] - [min $all]}] $skew_limit
}

# A group's skew is its SRAMs against every register of their clock.
set registers [dict get $arrivals clk]
foreach {group pattern} $groups {
  set times [dict get $group_arrivals $group]
  set low [min [concat $times $registers]]
  set high [max [concat $times $registers]]
  set skew [expr {max([max $times] - $low, $high - [min $times])}]
  figure clock-$corner-$group-insertion [max $times] [dict get $insertion_limit clk]
  figure clock-$corner-$group-offset [expr {[mean $times] - [mean $registers]}] ""
  figure clock-$corner-$group-skew $skew $skew_limit
}

# Engines: the pins' arrival, and the registers' estimate against the top's.
figure clock-$corner-engine-pins-mean [mean $engine_pins] ""
figure clock-$corner-engine-pins-spread [expr {[max $engine_pins] - [min $engine_pins]}] ""
set low [min [concat $engine_registers $registers]]
set high [max [concat $engine_registers $registers]]
figure clock-$corner-engine-registers-insertion [max $engine_registers] [dict get $insertion_limit clk]
figure clock-$corner-engine-registers-offset [expr {[mean $engine_registers] - [mean $registers]}] ""
figure clock-$corner-engine-registers-skew [expr {max([max $engine_registers] - $low, $high - [min $engine_registers])}] $skew_limit
close $report

if {$misses} {
  puts "clock report: $misses figures over their limits"
  exit 1
}
