# Buffer clock leads, register insertion and repair of the solver engine

set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
open_stage 3_cts_tree

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Sign-off wants a buffer between every port and its logic, so the
# placement's port buffers stay as they are.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

proc timing_line {label} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%-16s %s  WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  return [join $lines \n]
}

# The tree is timed in a session of its own, as in the flat block.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement
set summary [list [timing_line "tree"]]

# Arrivals below are the latest at SS, so midway between early and late is
# the figure over 1.05. The registers sit at 135 ps midway or later, and the
# buffers' clock pins 90 ps ahead of them. With the buffers' 70 ps of inner
# clock delay that leaves them about 20 ps early at SS and 20 ps late at FF.
set late_factor 1.05
set register_floor 135.0
set lead 90.0
set hang_cell BUFx16f_ASAP7_75t_SL
set copy_cell ICGx4_ASAP7_75t_SL
set pad_cells {BUFx2_ASAP7_75t_SL 14.0}
set branch_pad_cell BUFx6f_ASAP7_75t_SL

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}
proc near {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

# registers below a clock net, through the tree's buffers
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[register_sinks [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc mean_arrival {net} {
  set total 0.0
  set sinks [register_sinks $net]
  foreach iterm $sinks {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Delay cells until the arrival measured by 'probe' is as near the target as
# they get: behind the gate for the registers, ahead of a buffer's own clock
# buffer for a buffer. Behind the gate the first cell drives the whole tree,
# so it is a strong one.
proc pad {where probe target} {
  lassign $where kind object
  set before [{*}$probe]
  set added 0
  while {$added < 20} {
    set gap [expr {$target - $before}]
    set cell ""
    dict for {candidate step} $::pad_cells {
      if {$gap > 0.6 * $step} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    if {$kind eq "gate"} {
      if {$added == 0} {
        set cell $::branch_pad_cell
      }
      set loads {}
      foreach iterm [[[$object findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads [sta_pin $iterm]
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $loads -location [near $object] \
        -buffer_name clk_pad -net_name clk_pad
    } else {
      insert_buffer -buffer_cell $cell -load_pins [sta_pin [$object findITerm A]] \
        -location [near $object] -buffer_name clk_pad -net_name clk_pad
    }
    estimate_parasitics -placement
    set after [{*}$probe]
    if {$kind ne "gate" || $added > 0} {
      dict set ::pad_cells $cell [expr {max(5.0, $after - $before)}]
    }
    set before $after
    incr added
  }
  return [list $added $before]
}

# the gate and the buffers' pins
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
  }
}
set root_net [[$gate findITerm CLK] getNet]
set buffer_pins {}
set in [open $results/3_cts_buffer_clocks.txt]
while {[gets $in line] >= 0} {
  lassign $line inst_name pin_name driver_name
  dict lappend buffer_pins $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}
close $in

# Each buffer hangs on an SLVT copy of the gate at its clock pins, on the
# root net beside the gate, behind a buffer of its own. A gate alone cannot
# drive the two clock pins of a two-port buffer, and behind the gate itself
# the pins would follow the registers.
set hung {}
dict for {name pins} $buffer_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  regexp {u_(\w+)_rf} $name -> short
  set copy [odb::dbInst_create $block [$db findMaster $copy_cell] [$gate getName]_$short]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && $pin ne "GCLK" && [$iterm getSigType] ni {POWER GROUND}} {
      [$copy findITerm $pin] connect $net
    }
  }
  set copy_net [odb::dbNet_create $block [$copy getName]_gclk]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach pin $pins {
    $pin connect $copy_net
  }
  set hang [insert_buffer -buffer_cell $hang_cell -load_pins [lmap pin $pins {sta_pin $pin}] \
    -location [list [um $x] [um $y]] -buffer_name clk_buffer -net_name clk_buffer]
  lappend hung [list $name [$block findInst [get_full_name $hang]] [lindex $pins 0]]
}
estimate_parasitics -placement

# The registers sit at the floor or 90 ps behind the later buffer, and the
# earlier buffer is padded up to its lead.
set buffer_latest 0.0
foreach entry $hung {
  lassign $entry name hang pin
  set buffer_latest [expr {max($buffer_latest, [late_arrival $pin])}]
}
set gated_net [[$gate findITerm GCLK] getNet]
set register_before [mean_arrival $gated_net]
set register_target [expr {max($register_floor * $late_factor, $buffer_latest + $lead * $late_factor)}]
lassign [pad [list gate $gate] [list mean_arrival $gated_net] $register_target] added register_after
set report [list [format "registers  target %6.1f  before %6.1f  after %6.1f ps midway at SS, %d cells" \
  [expr {$register_target / $late_factor}] [expr {$register_before / $late_factor}] [expr {$register_after / $late_factor}] $added]]
foreach entry $hung {
  lassign $entry name hang pin
  set target [expr {$register_after - $lead * $late_factor}]
  set before [late_arrival $pin]
  lassign [pad [list pins $hang] [list late_arrival $pin] $target] added after
  lappend report [format "%-22s target %6.1f  before %6.1f  after %6.1f ps midway at SS, %d cells" $name \
    [expr {$target / $late_factor}] [expr {$before / $late_factor}] [expr {$after / $late_factor}] $added]
}
set out [open $results/reports/3_cts_balance.rpt w]
puts $out [join $report \n]
close $out
puts [join $report \n]

detailed_placement

# Port budgets count from the balanced tree's mean arrival, so the
# constraints are read again.
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement
lappend summary [timing_line "balanced"]

# setup, then hold at both corners
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
lappend summary [timing_line "setup repair"]

set hold_margin 10.0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 7
detailed_placement
estimate_parasitics -placement
lappend summary [timing_line "hold repair"]

global_connect
check_placement
write_db $results/3_cts.odb
write_def $results/3_cts.def

# reports
set out [open $results/reports/3_cts_timing.rpt w]
puts $out "tni_engine after the clock tree: func mode, SS and FF, placement parasitics"
puts $out [join $summary \n]
close $out
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $results/reports/3_cts_timing.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $results/reports/3_cts_timing.rpt
}
report_design_area >> $results/reports/3_cts_timing.rpt
puts [join $summary \n]

# hold buffer area and SLVT share of the standard cells
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set out [open $results/reports/3_cts_timing.rpt a]
foreach line [list \
  [format "hold buffers        %8.1f um2 of %8.1f um2 (%.2f%%, limit 7%%)" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]] \
  [format "SLVT cells          %8d of %8d (%.2f%%, limit 25%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]] {
  puts $line
  puts $out $line
}
close $out
