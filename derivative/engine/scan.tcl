# Scan flops and segments of the engine, by odb, since scan_replace fails on ASAP7

# The engine's flops are all DFFHQN, and their scan twins have QN as well.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      lappend plain "[$inst getName] ([$master getName])"
      continue
    }

    # record the pins, then rebuild the instance under its own name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped"

  # Every flop must join a segment.
  if {[llength $plain]} {
    error "scan swap: no scan twin for [join $plain {, }]"
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Segments split the flops by x into equal halves, west and east. Each half
# is cut into an even number of columns, walked down the first and up the
# next, so that both ends of a segment come back to the north edge, where
# its pins are.
proc scan_order {insts segments columns} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set total [llength $points]
  set ordered {}
  for {set segment 0} {$segment < $segments} {incr segment} {
    set first [expr {($segment * $total) / $segments}]
    set last [expr {(($segment + 1) * $total) / $segments - 1}]
    set members [lrange $points $first $last]
    set count [llength $members]
    set chain {}
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lrange $members [expr {($column * $count) / $columns}] [expr {(($column + 1) * $count) / $columns - 1}]]
      if {$column % 2} {
        lappend chain {*}[lsort -integer -index 1 $slice]
      } else {
        lappend chain {*}[lsort -integer -decreasing -index 1 $slice]
      }
    }
    lappend ordered $chain
  }
  return $ordered
}

proc scan_stitch {order_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set segments [scan_order $flops $::scan_segments $::scan_columns]

  set scan_enable [port_net $block scan_en]
  set out [open $order_file w]
  puts $out "# segment index instance x_um y_um inverted, instances as in the netlist, unescaped"
  puts $out "# inverted: the flop's QN holds the complement of the bit shifted in at scan_in"
  set lengths {}
  for {set k 0} {$k < [llength $segments]} {incr k} {
    set members [lindex $segments $k]
    set previous [port_net $block "scan_in\[$k\]"]
    set index 0
    puts $out "segment $k length [llength $members] scan_in\[$k\] scan_out\[$k\]"
    foreach point $members {
      lassign $point x y inst
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      puts $out [format "%d %d %s %.2f %.2f %d" $k $index [string map {\\ {}} [$inst getName]] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {($index + 1) % 2}]]
      incr index
    }

    # The RTL ties scan_out low through a buffer on a shared tie net. The
    # buffer goes, the tie goes once nothing else reads it, and the port
    # takes the last flop's QN.
    set bterm [$block findBTerm "scan_out\[$k\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm getIoType] ne "OUTPUT" || ![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }
        set tie_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
          set tie [[lindex [$tie_net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
          }
        }
        break
      }
    }
    $bterm connect $previous
    lappend lengths [llength $members]
    puts "scan segment $k: [llength $members] flops"
  }
  close $out

  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    error "scan segments differ by $spread flops: $lengths"
  }
}
