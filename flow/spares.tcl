# Spare cell islands of tni

# island mix, in packing order
set spare_mix {
  TIELOx1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 3
  INVx1_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OA22x2_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  XNOR2x2_ASAP7_75t_R 1
}

# grid and island box, um
set spare_columns 13
set spare_rows 7
set spare_width 5.4
set spare_trunk_clearance 1.5
set spare_reach_limit 20.0

proc spare_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Free stretches of each row: the row minus well taps, macros, blockages,
# the clock tap sites and a corridor along the trunk's path.
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend obstacles [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
  set clearance $::spare_trunk_clearance
  dict for {name corners} $::clock_trunk {
    for {set k 1} {$k < [llength $corners]} {incr k} {
      lassign [lindex $corners [expr {$k - 1}]] xa ya
      lassign [lindex $corners $k] xb yb
      lappend obstacles [list \
        [expr {min($xa, $xb) - $clearance}] [expr {min($ya, $yb) - $clearance}] \
        [expr {max($xa, $xb) + $clearance}] [expr {max($ya, $yb) + $clearance}]]
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [spare_um [$box yMin]]
    set top [spare_um [$box yMax]]
    set free [list [list [spare_um [$box xMin]] [spare_um [$box xMax]]]]
    foreach obstacle $obstacles {
      lassign $obstacle left low right high
      if {$low >= $top || $high <= $bottom} {
        continue
      }
      set cut {}
      foreach stretch $free {
        lassign $stretch start end
        if {$right <= $start || $left >= $end} {
          lappend cut $stretch
          continue
        }
        if {$left > $start} {
          lappend cut [list $start $left]
        }
        if {$right < $end} {
          lappend cut [list $right $end]
        }
      }
      set free $cut
    }
    dict lappend rows [format %.3f $bottom] {*}$free
  }
  return $rows
}

# Keep each island's box free of cells during global placement: one box of
# two rows for each grid point, at the free place nearest to it within its
# grid cell.
proc spare_reserve {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [spare_um [$core xMin]]
  set y0 [spare_um [$core yMin]]
  set x1 [spare_um [$core xMax]]
  set y1 [spare_um [$core yMax]]
  set pitch_x [expr {($x1 - $x0) / $::spare_columns}]
  set pitch_y [expr {($y1 - $y0) / $::spare_rows}]
  set width $::spare_width

  set rows [spare_free_rows]
  set bottoms [lsort -real [dict keys $rows]]
  set ::spare_islands {}
  set ::spare_blockages {}
  set island 0
  for {set j 0} {$j < $::spare_rows} {incr j} {
    for {set i 0} {$i < $::spare_columns} {incr i} {
      set gx [expr {$x0 + ($i + 0.5) * $pitch_x}]
      set gy [expr {$y0 + ($j + 0.5) * $pitch_y}]
      set cell_left [expr {$x0 + $i * $pitch_x}]
      set cell_right [expr {$cell_left + $pitch_x}]
      set cell_bottom [expr {$y0 + $j * $pitch_y}]
      set cell_top [expr {$cell_bottom + $pitch_y}]
      set best {}
      set best_distance 1e9
      for {set r 0} {$r < [llength $bottoms] - 1} {incr r} {
        set lower [lindex $bottoms $r]
        set upper [lindex $bottoms [expr {$r + 1}]]
        set middle_y $upper
        if {abs($upper - $lower - $::row_height) > 1e-3} {
          continue
        }
        if {$middle_y < $cell_bottom || $middle_y > $cell_top} {
          continue
        }
        foreach a [dict get $rows $lower] {
          foreach b [dict get $rows $upper] {
            set start [expr {max([lindex $a 0], [lindex $b 0])}]
            set end [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$end - $start < $width} {
              continue
            }
            set x [expr {min(max($gx - $width / 2, $start), $end - $width)}]
            set x [expr {$x0 + ceil(($x - $x0) / $::site_width - 1e-6) * $::site_width}]
            if {$x + $width > $end + 1e-6} {
              continue
            }
            set center_x [expr {$x + $width / 2}]
            if {$center_x < $cell_left || $center_x > $cell_right} {
              continue
            }
            set distance [expr {hypot($center_x - $gx, $middle_y - $gy)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $x $lower]
            }
          }
        }
      }
      if {$best eq {}} {
        puts "spares: grid point [format {%.1f %.1f} $gx $gy] has no free place in its cell"
        continue
      }
      lassign $best x y
      set top [expr {$y + 2 * $::row_height}]
      dict set ::spare_islands $island [list $x $y $gx $gy]
      lappend ::spare_blockages [odb::dbBlockage_create $block \
        [spare_dbu $x] [spare_dbu $y] [spare_dbu [expr {$x + $width}]] [spare_dbu $top]]
      incr island
    }
  }
  puts "spares: [dict size $::spare_islands] islands reserved"
}

# Create the islands in their boxes. Every input goes to the island's low
# tie. Gates, ties and tie nets are dont_touch at once. The registers get
# the mark after the clock tree, because a dont_touch register stops the
# tree builder.
proc spare_place {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach blockage $::spare_blockages {
    odb::dbBlockage_destroy $blockage
  }

  set orients {}
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }

  set cells 0
  set area 0.0
  dict for {island place} $::spare_islands {
    lassign $place left bottom
    set low [odb::dbNet_create $block spare_${island}_lo]
    set high [odb::dbNet_create $block spare_${island}_hi]
    set x $left
    set y $bottom
    set n 0
    foreach {master_name count} $::spare_mix {
      set master [$db findMaster $master_name]
      set width [spare_um [$master getWidth]]
      for {set k 0} {$k < $count} {incr k} {
        if {$x + $width > $left + $::spare_width + 1e-6} {
          set x $left
          set y [expr {$y + $::row_height}]
        }
        set inst [odb::dbInst_create $block $master spare_${island}_$n]
        $inst setOrient [dict get $orients [spare_dbu $y]]
        $inst setLocation [spare_dbu $x] [spare_dbu $y]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          } elseif {$master_name eq "TIELOx1_ASAP7_75t_R"} {
            $iterm connect $low
          } elseif {$master_name eq "TIEHIx1_ASAP7_75t_R"} {
            $iterm connect $high
          }
        }
        if {![string match SDF* $master_name]} {
          $inst setDoNotTouch 1
        }
        set x [expr {$x + $width}]
        set area [expr {$area + $width * $::row_height}]
        incr cells
        incr n
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
  }
  global_connect

  # reach: the largest distance from a row to the nearest island's middle,
  # sampled every 2 um along every fourth row
  set centers {}
  dict for {island place} $::spare_islands {
    lassign $place left bottom
    lappend centers [list [expr {$left + $::spare_width / 2}] [expr {$bottom + $::row_height}]]
  }
  set reach 0.0
  set farthest {}
  set index 0
  foreach row [$block getRows] {
    if {[incr index] % 4} {
      continue
    }
    set box [$row getBBox]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set x [spare_um [$box xMin]]} {$x <= [spare_um [$box xMax]]} {set x [expr {$x + 2.0}]} {
      set nearest 1e9
      foreach center $centers {
        set nearest [expr {min($nearest, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
      }
      if {$nearest > $reach} {
        set reach $nearest
        set farthest [list $x $y]
      }
    }
  }

  set out [open $report w]
  puts $out "tni spare islands: island, box (lower left, um), grid point, distance to it"
  dict for {island place} $::spare_islands {
    lassign $place x y gx gy
    puts $out [format "%3d  %8.3f %8.3f   %7.1f %7.1f   %5.1f" $island $x $y $gx $gy \
      [expr {hypot($x + $::spare_width / 2 - $gx, $y + $::row_height - $gy)}]]
  }
  set summary [format "spares: %d islands, %d cells, %.1f um2, farthest row point %.1f um from an island (at %.1f %.1f)" \
    [dict size $::spare_islands] $cells $area $reach {*}$farthest]
  puts $out $summary
  close $out
  puts $summary
  if {$reach > $::spare_reach_limit} {
    error "spares: a row point lies $reach um from the nearest island, over $::spare_reach_limit um"
  }
}
