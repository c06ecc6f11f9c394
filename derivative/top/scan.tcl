# Scan chains of tni6: the top's flops and the engines' segments

# Flops of the engine's netlist, where make gives it, split evenly over its
# segments, and otherwise the planned length.
proc engine_segment_length {} {
  set path [expr {[info exists ::env(ENGINE_FINAL_NETLIST)] ? $::env(ENGINE_FINAL_NETLIST) : ""}]
  if {$path eq "" || ![file exists $path]} {
    puts "engine segments: planned length $::engine_segment_flops, no engine netlist"
    return $::engine_segment_flops
  }
  set flops 0
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s+SDF\w+\s} $line]} {
      incr flops
    }
  }
  close $in
  set length [expr {round(double($flops) / $::engine_segments)}]
  puts "engine segments: $flops scan flops in $path, $length a segment"
  return $length
}

# Serpentine order of a group of flops: up the west half and down the east
# half, so that both ends come back toward the south edge.
proc serpentine {points} {
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set up [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  return [list $up $down]
}

# Cut a list into pieces of the given sizes, in order.
proc cut {items sizes} {
  set pieces {}
  set first 0
  foreach size $sizes {
    lappend pieces [lrange $items $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $pieces
}

# The engine's scan pin on a net of its own, cut from the constant that
# synthesis tied it to.
proc free_engine_pin {iterm} {
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    return
  }
  $iterm disconnect
  set left [$old getITerms]
  if {[llength [$old getBTerms]] == 0 && [llength $left] == 1
      && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $left 0] getInst]
    odb::dbNet_destroy $old
  } elseif {[llength [$old getBTerms]] == 0 && [llength $left] == 0} {
    odb::dbNet_destroy $old
  }
}

proc tni6_scan_stitch {order_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_count $::scan_chains

  # the top's scan flops by clock, with their places
  set ctl_insts {}
  foreach cell [all_registers -clock ctl_clk -cells] {
    dict set ctl_insts [sta::sta_to_db_inst $cell] 1
  }
  set clk_points {}
  set ctl_points {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $ctl_insts $inst]} {
      lappend ctl_points [list $x $y $inst]
    } else {
      lappend clk_points [list $x $y $inst]
    }
  }

  # engine segments, each at its engine's scan_in pin
  set segment_length [engine_segment_length]
  set segments {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::engine_master} {
      continue
    }
    for {set k 0} {$k < $::engine_segments} {incr k} {
      lassign [[$inst findITerm "scan_in\[$k\]"] getAvgXY] found x y
      lappend segments [list [expr {round($x)}] [expr {round($y)}] $inst $k]
    }
  }
  set segment_count [llength $segments]
  if {$segment_count > $chain_count} {
    error "$segment_count engine segments for $chain_count chains"
  }

  # Lengths: every chain within one flop of the mean, an engine segment
  # counted at its length. The chains without a segment come first and the
  # first of them takes the ctl_clk flops, then clk flops to its length.
  set total [expr {[llength $clk_points] + [llength $ctl_points] + $segment_count * $segment_length}]
  set plain [expr {$chain_count - $segment_count}]
  set lengths {}
  for {set c 0} {$c < $chain_count} {incr c} {
    lappend lengths [expr {($total * ($c + 1)) / $chain_count - ($total * $c) / $chain_count}]
  }
  set top_counts {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set count [lindex $lengths $c]
    if {$c >= $plain} {
      set count [expr {$count - $segment_length}]
    }
    if {$c == 0} {
      set count [expr {$count - [llength $ctl_points]}]
    }
    if {$count < 0} {
      error "chain $c would hold [lindex $lengths $c] flops, fewer than its fixed part"
    }
    lappend top_counts $count
  }

  # The west-most clk flops fill the plain chains, in strips by x. The rest
  # go to the chain of the nearest engine segment: the segments fall into
  # columns by x and rows by y, and the flops into as many groups the same
  # way, so that each chain's flops stand by its engine.
  set clk_points [lsort -integer -index 0 $clk_points]
  set plain_total [tcl::mathop::+ 0 {*}[lrange $top_counts 0 [expr {$plain - 1}]]]
  set chains {}
  set c 0
  foreach piece [cut [lrange $clk_points 0 [expr {$plain_total - 1}]] [lrange $top_counts 0 [expr {$plain - 1}]]] {
    set members {}
    if {$c == 0} {
      lassign [serpentine $ctl_points] up down
      set members [concat $up $down]
    }
    lassign [serpentine $piece] up down
    lappend chains [list [concat $members $up $down] {}]
    incr c
  }

  set east [lrange $clk_points $plain_total end]
  set segments [lsort -integer -index 0 $segments]
  set columns {}
  foreach segment $segments {
    set x [lindex $segment 0]
    if {[llength $columns] == 0 || $x - [lindex $columns end end 0] > 20 * $dbu} {
      lappend columns [list $segment]
    } else {
      lset columns end [concat [lindex $columns end] [list $segment]]
    }
  }
  set sizes_by_segment [lrange $top_counts $plain end]
  set first 0
  foreach column $columns {
    set count [llength $column]
    set column_total [tcl::mathop::+ 0 {*}[lrange $sizes_by_segment $first [expr {$first + $count - 1}]]]
    set column_points [lrange $east 0 [expr {$column_total - 1}]]
    set east [lrange $east $column_total end]

    # segments of the column by y, then by x, and the flops the same way
    set column [lsort -integer -index 1 $column]
    set column_points [lsort -integer -index 1 $column_points]
    set sizes [lrange $sizes_by_segment $first [expr {$first + $count - 1}]]
    foreach segment $column piece [cut $column_points $sizes] {
      lassign [serpentine $piece] up down
      lappend chains [list [concat $up [list [list {*}[lrange $segment 0 1] $segment]] $down] $segment]
    }
    incr first $count
  }

  # chains west to east onto scan_in pins west to east
  set by_x {}
  foreach chain $chains {
    set sum 0
    set members [lindex $chain 0]
    foreach point $members {
      incr sum [lindex $point 0]
    }
    lappend by_x [list [expr {$sum / [llength $members]}] $chain]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set pins {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [[$block findBTerm "scan_in\[$k\]"] getFirstPinLocation] found x y
    lappend pins [list $x $k]
  }
  set pins [lsort -integer -index 0 $pins]

  set scan_enable [port_net $block scan_en]
  set ::scan_pin_xs {}
  set out [open $order_file w]
  puts $out "# chain index instance clock x_um y_um inverted, instances as in the netlist, unescaped"
  puts $out "# inverted: the flop's QN holds the complement of the bit shifted in at scan_in"
  puts $out "# an engine segment stands on one line as INSTANCE/scan_in\[k\] with 'segment LENGTH' in place"
  puts $out "# of inverted; it takes LENGTH places, and its output holds the complement for an odd LENGTH"
  set ctl_set {}
  foreach point $ctl_points {
    dict set ctl_set [lindex $point 2] 1
  }
  foreach entry $by_x pin $pins {
    lassign $entry mean chain
    lassign $chain members segment
    set k [lindex $pin 1]
    set previous [port_net $block "scan_in\[$k\]"]
    set index 0
    set length [expr {[llength $members] - ([llength $segment] ? 1 : 0) + ([llength $segment] ? $segment_length : 0)}]
    set clocks clk
    if {[llength $members] && [dict exists $ctl_set [lindex $members 0 2]]} {
      set clocks ctl_clk,clk
    }
    puts $out "chain $k clock $clocks length $length scan_in\[$k\] scan_out\[$k\]"
    foreach point $members {
      lassign $point x y inst
      if {[llength $inst] > 1} {
        # the engine's segment
        lassign $inst sx sy engine part
        set pin_in [$engine findITerm "scan_in\[$part\]"]
        set pin_out [$engine findITerm "scan_out\[$part\]"]
        free_engine_pin $pin_in
        $pin_in connect $previous
        set previous [$pin_out getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$engine getName]_scan_out_$part"]
          $pin_out connect $previous
        }
        puts $out [format "%d %d %s/scan_in\[%d\] clk %.2f %.2f segment %d" $k $index \
          [string map {\\ {}} [$engine getName]] $part [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $segment_length]
        incr index $segment_length
        continue
      }
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      set clock [expr {[dict exists $ctl_set $inst] ? "ctl_clk" : "clk"}]
      puts $out [format "%d %d %s %s %.2f %.2f %d" $k $index [string map {\\ {}} [$inst getName]] $clock \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {($index + 1) % 2}]]
      incr index
    }

    # scan_out leaves its tie cell for the chain's last output
    set bterm [$block findBTerm "scan_out\[$k\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      set drivers [$old getITerms]
      if {[llength [$old getBTerms]] == 0 && [llength $drivers] == 1
          && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
        odb::dbNet_destroy $old
      } elseif {[$old getName] eq "scan_out\[$k\]"} {
        # A tie that also drives other constant pins keeps its net under
        # another name, or it would become a second driver of scan_out.
        $old rename "scan_out_${k}_tie"
      }
    }
    $bterm connect $previous
    move_scan_pin "scan_in\[$k\]" [um_of [lindex $members 0 0]]
    move_scan_pin "scan_out\[$k\]" [um_of [lindex $members end 0]]
    puts [format "scan chain %d: %s, %d places%s" $k $clocks $length \
      [expr {[llength $segment] ? " with [[lindex $segment 2] getName] segment [lindex $segment 3]" : ""}]]
  }
  close $out
}
