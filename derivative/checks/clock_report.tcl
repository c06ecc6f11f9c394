# Clock insertion and skew of tni6 over both levels, by domain, SRAM group and engine, one corner a run

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
if {$corner ni {ss ff}} {
  error "clock report: corner must be ss or ff, not '$corner'"
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# limits (ps)
set insertion_limit {clk 380.0 ctl_clk 450.0}
set skew_limit 60.0
set internal_delay {fakeregfile_128x64 70.0}
set single_port_delay 40.0

# SRAM groups by instance name, each with its count of macros
set groups {
  input_buffer   {u_re_in.g_bank*}      4
  pilot_ring     {u_pilot.g_ring*}      4
  accumulators   {u_accum.g_set*}       6
  ci_buffers     {u_rank.g_set*}        2
  engine_buffers {g_engine*.u_engine/*} 12
}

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

# The engine a pin belongs to, or -1 for the top's own.
proc engine_of {name} {
  if {[regexp {^g_engine\[(\d)\]\.u_engine/} $name -> index]} {
    return $index
  }
  return -1
}

# register sinks by domain, and the clk registers also by engine
set arrivals {}
set engine_registers {}
set top_registers {}
set leaf_nets {}
foreach clock {clk ctl_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} {
      continue
    }
    set time [arrival $pin]
    lappend times $time
    set engine [engine_of [get_full_name $pin]]
    if {$engine >= 0} {
      if {$clock ne "clk"} {
        error "clock report: engine register [get_full_name $pin] on $clock"
      }
      dict lappend engine_registers $engine $time
    } elseif {$clock eq "clk"} {
      lappend top_registers $time
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set leaf_nets $engine [get_full_name $net] 1
    }
  }
  if {[llength $times] == 0} {
    error "clock report: no registers on $clock"
  }
  dict set arrivals $clock $times
}

# A tree must stand in each level: a bare clock net is a single leaf net.
foreach level {-1 0 1 2 3 4 5} {
  set count [expr {[dict exists $leaf_nets $level] ? [dict size [dict get $leaf_nets $level]] : 0}]
  set label [expr {$level < 0 ? "the top" : "engine $level"}]
  puts "clock report: $count leaf nets in $label"
  if {$count < 2} {
    error "clock report: $label has $count clock leaf nets, so no tree to report"
  }
}

# SRAM sinks at pin arrival plus the internal delay
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set group_arrivals {}
set engine_buffers {}
set grouped 0
foreach {group pattern count} $groups {
  set times {}
  set cells 0
  foreach cell $sram_cells {
    if {![string match $pattern [get_full_name $cell]]} {
      continue
    }
    incr cells
    set master [get_property $cell ref_name]
    set internal [expr {[dict exists $internal_delay $master] ? [dict get $internal_delay $master] : $single_port_delay}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match *clk [get_property $pin lib_pin_name]]} {
        continue
      }
      set time [expr {[arrival $pin] + $internal}]
      lappend times $time
      set engine [engine_of [get_full_name $pin]]
      if {$engine >= 0} {
        dict lappend engine_buffers $engine $time
      }
    }
  }
  if {$cells != $count || [llength $times] < $count} {
    error "clock report: group $group has $cells SRAMs with [llength $times] clock pins, not $count SRAMs"
  }
  incr grouped $cells
  dict set group_arrivals $group $times
}
if {$grouped != [llength $sram_cells]} {
  error "clock report: [llength $sram_cells] SRAMs, of which $grouped in a group"
}

# figures, one a line
set report [open $::env(CLOCK_REPORT) w]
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

# A set of sinks' skew is taken against every register of the clock.
proc skew_against {times registers} {
  set low [min [concat $times $registers]]
  set high [max [concat $times $registers]]
  return [expr {max([max $times] - $low, $high - [min $times])}]
}

puts $report "clock insertion and skew of tni6 over both levels, corner $corner, ps"
foreach clock {clk ctl_clk} {
  set registers [dict get $arrivals $clock]
  set all $registers
  if {$clock eq "clk"} {
    foreach times [dict values $group_arrivals] {
      lappend all {*}$times
    }
  }
  figure clock-$corner-$clock-registers-mean [mean $registers] ""
  figure clock-$corner-$clock-insertion [max $all] [dict get $insertion_limit $clock]
  figure clock-$corner-$clock-skew [expr {[max $all] - [min $all]}] $skew_limit
}

set registers [dict get $arrivals clk]
foreach {group pattern count} $groups {
  set times [dict get $group_arrivals $group]
  figure clock-$corner-$group-insertion [max $times] [dict get $insertion_limit clk]
  figure clock-$corner-$group-offset [expr {[mean $times] - [mean $registers]}] ""
  figure clock-$corner-$group-skew [skew_against $times $registers] $skew_limit
}

# Each engine's registers and buffers, and the top's own registers
figure clock-$corner-top-registers-mean [mean $top_registers] ""
for {set engine 0} {$engine < 6} {incr engine} {
  if {![dict exists $engine_registers $engine] || ![dict exists $engine_buffers $engine]} {
    error "clock report: engine $engine has no registers or no buffer clock pins on clk"
  }
  set own [dict get $engine_registers $engine]
  set buffers [dict get $engine_buffers $engine]
  set sinks [concat $own $buffers]
  figure clock-$corner-engine$engine-pin [arrival [get_pins "g_engine\[$engine\].u_engine/clk"]] ""
  figure clock-$corner-engine$engine-registers-mean [mean $own] ""
  figure clock-$corner-engine$engine-buffers-offset [expr {[mean $buffers] - [mean $own]}] ""
  figure clock-$corner-engine$engine-insertion [max $sinks] [dict get $insertion_limit clk]
  figure clock-$corner-engine$engine-skew [skew_against $sinks $registers] $skew_limit
}
close $report

if {$misses} {
  puts "clock report: $misses figures over their limits"
  exit 1
}
puts "clock report: done"
