# Hold buffers of tni by chain, endpoint group, clock pair and corner

set step $::env(HOLD_STEP)
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "5_droute"}]
if {$step eq "timing"} {
  set corners $::env(HOLD_CORNERS)
} elseif {$step eq "names"} {
  set corners ss
} elseif {$step ne "classes"} {
  error "hold classes: HOLD_STEP must be names, timing or classes, not '$step'"
}
if {$step ne "classes"} {
  source [file join [file dirname [info script]] corners.tcl]
} else {
  set results $::env(PNR_RESULTS)
}
set reports $results/reports

# Names of a stage's hold buffers, so that each buffer of the last stage can
# be traced to the repair that inserted it.
if {$step eq "names"} {
  read_db $results/$stage.odb
  set out [open $reports/hold_names_$stage.txt w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      puts $out [$inst getName]
      incr count
    }
  }
  close $out
  puts "hold buffers in $stage: $count"
  if {$count == 0} {
    error "hold classes: no hold buffer in $stage"
  }
  exit
}

proc read_table {file} {
  if {![file exists $file]} {
    error "hold classes: $file is missing"
  }
  set in [open $file]
  gets $in header
  set rows {}
  while {[gets $in line] >= 0} {
    set row {}
    foreach key [split $header \t] value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $in
  if {![llength $rows]} {
    error "hold classes: $file has no rows"
  }
  return $rows
}

if {$step eq "timing"} {
  open_stage $stage
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Extracted parasitics go in ahead of the constraints, so that the port
  # budgets' reference register is chosen on them, as at sign-off.
  if {[llength $corners] == 1} {
    read_spef $results/$stage.spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $results/$stage.spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)

  # standard cell area, as the flow counts it
  set cell_area 0.0
  set hold_insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      dict set hold_insts [$inst getName] [list $inst $area]
    }
  }
  if {![dict size $hold_insts]} {
    error "hold classes: no hold buffer in $stage"
  }

  # A chain is a tree of hold buffers behind one driver. Its head is the
  # buffer whose input is not driven by another hold buffer.
  set parent {}
  dict for {name entry} $hold_insts {
    set inst [lindex $entry 0]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $hold_insts [[$driver getInst] getName]]} {
      dict set parent $name [[$driver getInst] getName]
    }
  }
  proc chain_head {name} {
    while {[dict exists $::parent $name]} {
      set name [dict get $::parent $name]
    }
    return $name
  }
  set chains {}
  dict for {name entry} $hold_insts {
    dict lappend chains [chain_head $name] $name
  }

  # loads of each chain: pins and ports on its nets that are no hold buffer
  set chain_loads {}
  dict for {head members} $chains {
    set loads {}
    foreach name $members {
      set net [[[lindex [dict get $hold_insts $name] 0] findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![dict exists $hold_insts [[$iterm getInst] getName]]} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [get_ports [$bterm getName]]
      }
    }
    dict set chain_loads $head $loads
  }

  set out [open $reports/hold_chains_[join $corners _]_members.tsv w]
  puts $out "chain\tbuffers\tarea_um2\tmembers"
  dict for {head members} $chains {
    set area 0.0
    foreach name $members {
      set area [expr {$area + [lindex [dict get $hold_insts $name] 1]}]
    }
    puts $out [format "%s\t%d\t%.4f\t%s" $head [llength $members] $area [join $members " "]]
  }
  close $out

  proc endpoint_group {pin} {
    if {[get_property $pin is_port]} {
      return "output ports"
    }
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro]} {
      return "SRAM data pins"
    }
    set name [get_full_name $inst]
    if {[regexp {^(g_engine\[[0-9]+\])} $name -> unit]} {
      return $unit
    }
    if {[regexp {^(u_re_in|u_pilot|u_corr|u_accum|u_rank|u_res_out|u_regs|u_clk_rst)\.} $name -> unit]} {
      return $unit
    }
    return "other"
  }
  proc start_kind {pin} {
    if {[get_property $pin is_port]} {
      return "input port"
    }
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      return "SRAM"
    }
    return "register"
  }
  proc clock_pin {pin} {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate direction] eq "input" && [get_property $candidate is_clock]} {
        return $candidate
      }
    }
    error "hold classes: no clock pin on the instance of [get_full_name $pin]"
  }

  # Early arrival at the clock pin that launches the path. A pin's arrival
  # property is the least over all corners loaded, so it is taken only in a
  # session of one corner.
  proc launch_latency {pin first_arrival} {
    if {[llength $::corners] > 1} {
      return ""
    }
    if {[get_property $pin is_port]} {
      return [format %.2f $first_arrival]
    }
    return [format %.2f [get_property [clock_pin $pin] arrival_min_rise]]
  }

  # The tree's driver above a register: its branch buffer, tap, clock gate
  # or the root. Delay cells, the tree builder's buffers and an SRAM's own
  # buffer are passed through.
  set branch_of_net {}
  proc clock_branch {pin} {
    if {[get_property $pin is_port]} {
      return "port"
    }
    set iterm [[ord::get_db_block] findITerm [get_full_name [clock_pin $pin]]]
    set net [$iterm getNet]
    set start [$net getName]
    if {[dict exists $::branch_of_net $start]} {
      return [dict get $::branch_of_net $start]
    }
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set branch "clock port"
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[string match clk_branch_* $name] || [string match clk_tap_* $name] || $name eq "clk_root" \
          || [string match ICG* [[$inst getMaster] getName]]} {
        set branch $name
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    dict set ::branch_of_net $start $branch
    return $branch
  }

  # The worst hold path through each load, and up to ten endpoints beyond
  # it. Bypassing the chain takes its delay on that path off the slack.
  set out [open $reports/hold_chains_[join $corners _].tsv w]
  puts $out [join {chain corner load endpoint group start start_kind launch_clock capture_clock launch_branch capture_branch slack_ps chain_delay_ps path_buffers launch_latency_ps capture_latency_ps crpr_ps} \t]
  set rows 0
  dict for {head members} $chains {
    set head_pin [get_full_name [get_pins $head/A]]
    foreach load [dict get $chain_loads $head] {
      set load_name [get_full_name $load]
      foreach corner $corners {
        set ends [find_timing_paths -through $load -path_delay min -scenes $corner \
          -group_path_count 10 -endpoint_path_count 1]
        foreach end $ends {
          set points [$end points]
          set head_arrival ""
          set load_arrival ""
          set path_buffers 0
          foreach point $points {
            set pin_name [get_full_name [$point pin]]
            if {$pin_name eq $head_pin} {
              set head_arrival [$point arrival]
            }
            if {$head_arrival ne "" && $load_arrival eq ""} {
              if {$pin_name eq $load_name} {
                set load_arrival [$point arrival]
              } elseif {[string match hold*/Y $pin_name]} {
                incr path_buffers
              }
            }
          }
          if {$head_arrival eq "" || $load_arrival eq ""} {
            error "hold classes: path through $load_name does not pass its chain's head $head_pin"
          }
          set start [get_property $end startpoint]
          set endpoint [get_property $end endpoint]
          set first_arrival [expr {[[lindex $points 0] arrival] * 1e12}]
          puts $out [join [list $head $corner $load_name [get_full_name $endpoint] [endpoint_group $endpoint] \
            [get_full_name $start] [start_kind $start] \
            [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
            [clock_branch $start] [clock_branch $endpoint] \
            [format %.2f [expr {[$end slack] * 1e12}]] \
            [format %.2f [expr {($load_arrival - $head_arrival) * 1e12}]] $path_buffers \
            [launch_latency $start $first_arrival] \
            [format %.2f [expr {[$end target_clk_arrival] * 1e12}]] \
            [format %.2f [expr {[$end crpr] * 1e12}]]] \t]
          incr rows
        }
      }
    }
  }
  close $out

  set hold_area 0.0
  dict for {name entry} $hold_insts {
    set hold_area [expr {$hold_area + [lindex $entry 1]}]
  }
  set out [open $reports/hold_area_$stage.txt w]
  puts $out [format "%d\t%.4f\t%.4f" [dict size $hold_insts] $hold_area $cell_area]
  close $out
  puts [format "%s, corners %s: %d hold buffers in %d chains, %.1f um2 of %.1f um2 of cells (%.2f%%), %d paths" \
    $stage $corners [dict size $hold_insts] [dict size $chains] $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}] $rows]
  foreach corner $corners {
    puts [format "%s hold WNS %.1f ps" $corner [sta::worst_slack -corner $corner -min]]
  }
  exit
}

# Classes of the last stage's chains, from the sessions above: SS alone, FF
# alone, and both corners together as the flow's repairs saw them. A chain's
# need at a corner is the worst hold slack over its loads with the chain's
# own delay taken off, against the flow's margin.
set margin 10.0
set limit_pct 7.0

proc by_chain {rows corner} {
  set worst {}
  foreach row $rows {
    if {[dict get $row corner] ne $corner} {
      continue
    }
    set chain [dict get $row chain]
    set bypassed [expr {[dict get $row slack_ps] - [dict get $row chain_delay_ps]}]
    dict set row bypassed $bypassed
    dict lappend ::endpoints_$corner $chain [dict get $row endpoint]
    if {![dict exists $worst $chain] || $bypassed < [dict get $worst $chain bypassed]} {
      dict set worst $chain $row
    }
  }
  return $worst
}
set ss [by_chain [read_table $reports/hold_chains_ss.tsv] ss]
set ff [by_chain [read_table $reports/hold_chains_ff.tsv] ff]
set mixed_rows [read_table $reports/hold_chains_ss_ff.tsv]
set mixed_ff [by_chain $mixed_rows ff]
set mixed_ss [by_chain $mixed_rows ss]
set members [read_table $reports/hold_chains_ff_members.tsv]
proc file_text {file} {
  if {![file exists $file]} {
    error "hold classes: $file is missing"
  }
  set in [open $file]
  set text [string trim [read $in]]
  close $in
  return $text
}
lassign [split [file_text $reports/hold_area_$stage.txt] \t] total_buffers total_area cell_area

set first_stage {}
foreach name [split [file_text $reports/hold_names_3_cts.txt] \n] {
  dict set first_stage $name 1
}
set second_stage {}
foreach name [split [file_text $reports/hold_names_4_route.txt] \n] {
  dict set second_stage $name 1
}

# Buffers that a chain needs at a corner, at its binding path's delay per
# buffer, for a given margin. With 'balanced' the tree's imbalance on the
# path counts as removed.
proc needed {row target {balanced 0} {shifts {}}} {
  set delay [dict get $row chain_delay_ps]
  set count [dict get $row path_buffers]
  set short [expr {$target - [dict get $row bypassed]}]
  set corner [dict get $row corner]
  # An input's budget counts from its own domain's mean arrival, which
  # moves with the branch, so shifts leave port paths as they are.
  if {[dict get $row start_kind] eq "input port"} {
    set shifts {}
  }
  foreach {end sign} {launch_branch -1 capture_branch 1} {
    set branch [dict get $row $end]
    if {[dict exists $shifts $branch $corner]} {
      set short [expr {$short + $sign * [dict get $shifts $branch $corner]}]
    }
  }
  if {$balanced && [dict get $row start_kind] ne "input port"} {
    set imbalance [expr {[dict get $row capture_latency_ps] / 1.05 - [dict get $row launch_latency_ps] / 0.95}]
    set short [expr {$short - max(0.0, $imbalance)}]
  }
  if {$short <= 0} {
    return 0
  }
  return [expr {int(ceil($short / ($delay / $count)))}]
}

# A what-if for the tree: later arrivals (ps) of some branches at each
# corner, such as {u_clk_rst.u_divider.u_icg {ss 0 ff 22}}. It reprices the
# chains' binding paths only, so paths that have no chain now and would fail
# after the shift are not counted.
set shifts [expr {[info exists ::env(HOLD_SHIFTS)] ? $::env(HOLD_SHIFTS) : {}}]

set chains {}
set unchecked 0
set later_stage 0
foreach member $members {
  set chain [dict get $member chain]
  foreach corner_table {ss ff mixed_ff mixed_ss} {
    if {![dict exists [set $corner_table] $chain]} {
      error "hold classes: chain $chain has no hold path in the $corner_table session"
    }
  }
  set ss_row [dict get $ss $chain]
  set ff_row [dict get $ff $chain]
  set ss_bypassed [dict get $ss_row bypassed]
  set ff_bypassed [dict get $ff_row bypassed]
  set mixed_bypassed [dict get $mixed_ff $chain bypassed]
  # the binding corner's path names the class
  set row [expr {$ss_bypassed < $ff_bypassed ? $ss_row : $ff_row}]
  set port [expr {[dict get $row start_kind] eq "input port" || [dict get $row group] eq "output ports"}]

  # A session picks its own reference register for the port budgets, so
  # port paths may move by a few ps between sessions and are not compared.
  if {!$port && abs([dict get $mixed_ss $chain bypassed] - $ss_bypassed) > 1.0} {
    incr unchecked
  }
  set buffers [dict get $member buffers]
  set names [split [dict get $member members] " "]
  set early 0
  foreach name $names {
    if {[dict exists $first_stage $name]} {
      incr early
    }
    if {![dict exists $second_stage $name]} {
      incr later_stage
    }
  }

  # Skew on the binding path, and the part of it that is the tree's own
  # imbalance: the arrivals without the 5% derates, which put the rest on
  # the clock paths below their common point.
  set launch [dict get $row launch_latency_ps]
  set capture [dict get $row capture_latency_ps]
  set skew [expr {$capture + [dict get $row crpr_ps] - $launch}]
  set imbalance [expr {$capture / 1.05 - $launch / 0.95}]

  if {$ff_bypassed < 0 && $ss_bypassed < 0} {
    set corner "SS and FF"
  } elseif {$ff_bypassed < 0} {
    set corner "FF"
  } elseif {$ss_bypassed < 0} {
    set corner "SS"
  } elseif {min($ff_bypassed, $ss_bypassed) < $margin} {
    set corner "margin only"
  } else {
    set corner "neither"
  }

  if {$port} {
    set cause "port budget"
  } elseif {min($ff_bypassed, $ss_bypassed) >= $margin} {
    if {$mixed_bypassed < $margin} {
      set cause "divided clock at the wrong corner"
    } else {
      set cause "estimates before routing"
    }
  } elseif {[dict get $row bypassed] + $imbalance >= $margin} {
    set cause "clock skew, tree imbalance"
  } elseif {[dict get $row bypassed] + $skew >= $margin} {
    set cause "clock skew, derates"
  } else {
    set cause "short path"
  }

  set required {}
  foreach target [list $margin 5.0 0.0] {
    dict set required $target [expr {min($buffers, max([needed $ss_row $target], [needed $ff_row $target]))}]
  }
  dict set required balanced [expr {min($buffers, max([needed $ss_row $margin 1], [needed $ff_row $margin 1]))}]
  dict set required shifted [expr {min($buffers, max([needed $ss_row $margin 0 $shifts], [needed $ff_row $margin 0 $shifts]))}]
  dict set chains $chain [dict create buffers $buffers early $early area [dict get $member area_um2] \
    group [dict get $row group] launch [dict get $row launch_clock] capture [dict get $row capture_clock] \
    start_kind [dict get $row start_kind] clocks "[dict get $row launch_clock] to [dict get $row capture_clock]" \
    branches "[dict get $row launch_branch] to [dict get $row capture_branch]" \
    ss $ss_bypassed ff $ff_bypassed mixed $mixed_bypassed skew $skew imbalance $imbalance \
    corner $corner cause $cause required $required endpoints [lsort -unique [dict get $endpoints_ff $chain]]]
}
set mixed_shift 0.0
dict for {chain entry} $chains {
  if {[dict get $entry cause] ne "port budget"} {
    set mixed_shift [expr {max($mixed_shift, abs([dict get $entry mixed] - [dict get $entry ff]))}]
  }
}

if {$unchecked} {
  error "hold classes: $unchecked chains time differently at SS with FF loaded beside it"
}
if {$later_stage} {
  error "hold classes: $later_stage hold buffers of $stage are not in 4_route"
}

# one line per chain
set out [open $reports/hold_chains.tsv w]
puts $out [join {chain buffers from_3_cts area_um2 group launch_clock capture_clock start_kind ss_bypassed_ps ff_bypassed_ps ff_with_ss_bypassed_ps skew_ps imbalance_ps corner cause needed_at_margin endpoints} \t]
dict for {chain entry} $chains {
  dict with entry {
    puts $out [join [list $chain $buffers $early [format %.4f $area] $group $launch $capture $start_kind \
      [format %.1f $ss] [format %.1f $ff] [format %.1f $mixed] [format %.1f $skew] [format %.1f $imbalance] $corner $cause \
      [dict get $required $margin] [join $endpoints " "]] \t]
  }
}
close $out

# Count, area and share of the limit by one key, with the buffers that the
# final layout needs at the flow's margin and at 5 and 0 ps.
proc class_table {title key} {
  set totals {}
  dict for {chain entry} $::chains {
    set class [dict get $entry $key]
    foreach {field value} [list chains 1 buffers [dict get $entry buffers] early [dict get $entry early] \
        area [dict get $entry area] need10 [dict get $entry required $::margin] \
        need5 [dict get $entry required 5.0] need0 [dict get $entry required 0.0] \
        balanced [dict get $entry required balanced] shifted [dict get $entry required shifted]] {
      dict set totals $class $field [expr {([dict exists $totals $class $field] ? [dict get $totals $class $field] : 0) + $value}]
    }
  }
  set lines [list $title [format "%-36s %6s %7s %7s %8s %7s %7s %9s %8s %8s %8s %8s %8s" \
    class chains buffers 3_cts area_um2 cells% limit% "need@10ps" need@5ps need@0ps balanced shifted excess]]
  foreach class [lsort -command [list by_buffers $totals] [dict keys $totals]] {
    dict with totals $class {
      lappend lines [format "%-36s %6d %7d %7d %8.2f %7.2f %7.1f %9d %8d %8d %8d %8d %8d" $class $chains $buffers $early $area \
        [expr {100.0 * $area / $::cell_area}] [expr {100.0 * $area / $::cell_area / $::limit_pct * 100.0}] \
        $need10 $need5 $need0 $balanced $shifted [expr {$buffers - $need10}]]
    }
  }
  return [join $lines \n]
}
proc by_buffers {totals a b} {
  return [expr {[dict get $totals $b buffers] - [dict get $totals $a buffers]}]
}

set sections [list \
  [format "hold buffers of %s: %d in %d chains, %.2f um2 of %.2f um2 of cells (%.2f%%, %.1f%% of the %.0f%% limit)" \
    $stage $total_buffers [dict size $chains] $total_area $cell_area [expr {100.0 * $total_area / $cell_area}] \
    [expr {100.0 * $total_area / $cell_area / $limit_pct * 100.0}] $limit_pct] \
  [format "inserted after the clock tree (3_cts) and still in place: %d; at the global route (4_route): %d" \
    [tcl::mathop::+ {*}[lmap entry [dict values $chains] {dict get $entry early}]] \
    [expr {$total_buffers - [tcl::mathop::+ {*}[lmap entry [dict values $chains] {dict get $entry early}]]}]] \
  "bypassed slack: hold slack less the chain's delay, SS and FF each in a session of its own; need@N: buffers that slack calls for at a margin of N ps; balanced: need@10ps with the tree's imbalance on each path taken away; shifted: need@10ps with the later branch arrivals of HOLD_SHIFTS ({$shifts}); excess: buffers beyond need@10ps" \
  [format "FF with SS loaded beside it moves a chain's bypassed slack by at most %.1f ps off the ports, so the divided clock at the wrong corner accounts for %d chains" \
    $mixed_shift [dict size [dict filter $chains script {chain entry} {expr {[dict get $entry cause] eq "divided clock at the wrong corner"}}]]] \
  [class_table "by cause" cause] \
  [class_table "by corner that needs the chain" corner] \
  [class_table "by endpoint group" group] \
  [class_table "by launching and capturing clock" clocks] \
  [class_table "by start" start_kind]]

# clock skew in detail: the tree branches of the binding paths
set skew_chains [dict filter $chains script {chain entry} {string match "clock skew*" [dict get $entry cause]}]
set branch_totals {}
dict for {chain entry} $skew_chains {
  set pair [dict get $entry branches]
  dict incr branch_totals $pair [dict get $entry buffers]
  dict lappend branch_skews $pair [dict get $entry skew]
  dict lappend branch_imbalances $pair [dict get $entry imbalance]
}
set lines [list "clock skew chains by launching and capturing branch, mean ps at the binding corner" \
  [format "%-90s %7s %9s %9s" "launch to capture branch" buffers "skew" "imbalance"]]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $branch_totals] {
  set skews [dict get $branch_skews $name]
  set imbalances [dict get $branch_imbalances $name]
  lappend lines [format "%-90s %7d %9.1f %9.1f" $name $count [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] \
    [expr {[tcl::mathop::+ {*}$imbalances] / [llength $imbalances]}]]
  if {[llength $lines] >= 17} {
    break
  }
}
lappend sections [join $lines \n]

set out [open $reports/hold_classes.rpt w]
puts $out [join $sections \n\n]
close $out
puts [join $sections \n\n]
