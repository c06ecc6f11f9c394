# Scan flops and chains of tni, by odb, since scan_replace fails on ASAP7

# The plain flops have QN only (DFFHQx4 aside), and so do their scan twins.
# DFFHQx4 has Q: its twin gets an inverter on D, so QN carries the old Q.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
    return [list SDF${edge}x${size}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(R|L|SL)$} $master_name -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set inverted 0
  set skipped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      lappend skipped "[$inst getName] ([$master getName])"
      continue
    }
    lassign $twin twin_name invert_d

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
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    if {$invert_d} {
      set d_net [odb::dbNet_create $block ${name}_d_inverted]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${name}_d_inverter]
      [$inverter findITerm A] connect [dict get $nets D]
      [$inverter findITerm Y] connect $d_net
      dict set nets D $d_net
      dict set nets QN [dict get $nets Q]
      dict unset nets Q
      incr inverted
    }
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped ($inverted with Q), [llength $skipped] sequential cells left plain"
  foreach entry $skipped {
    puts "  not scanned: $entry"
  }
}

# Order flops into a serpentine: strips by x, then up one half of a strip
# and down the other, so both ends of a chain come back to the south edge.
proc scan_order {insts strips} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set total [llength $points]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {($strip * $total) / $strips}]
    set last [expr {(($strip + 1) * $total) / $strips - 1}]
    set members [lrange $points $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lappend ordered [concat $up $down]
  }
  return $ordered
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

# The floorplan spreads the scan pins evenly. Once the chains are known, each
# pin moves below its chain's end, at least 1 um from the pins placed before.
proc move_scan_pin {name x} {
  set x [expr {min(max($x, 1.0), [um_of [[[ord::get_db_block] getDieArea] xMax]] - 1.0)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach used $::scan_pin_xs {
      if {abs($x - $used) < 1.0} {
        set x [expr {$used + 1.0}]
        set moved 1
      }
    }
  }
  lappend ::scan_pin_xs $x
  place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x 0.1] -force_to_die_boundary
}
proc um_of {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc scan_stitch {order_file} {
  set block [ord::get_db_block]
  set chain_count $::scan_chains

  # scan flops by clock
  set ctl_insts {}
  foreach cell [all_registers -clock ctl_clk -cells] {
    dict set ctl_insts [sta::sta_to_db_inst $cell] 1
  }
  set clk_flops {}
  set ctl_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $ctl_insts $inst]} {
      lappend ctl_flops $inst
    } else {
      lappend clk_flops $inst
    }
  }
  set total [expr {[llength $clk_flops] + [llength $ctl_flops]}]

  # ctl_clk flops get their own chains, as many as their share of the flops
  set ctl_chains [expr {max(1, round(double([llength $ctl_flops]) * $chain_count / $total))}]
  set chains [concat \
    [lmap c [scan_order $clk_flops [expr {$chain_count - $ctl_chains}]] {list clk $c}] \
    [lmap c [scan_order $ctl_flops $ctl_chains] {list ctl_clk $c}]]

  # chains west to east onto scan_in pins west to east
  set by_x {}
  foreach chain $chains {
    set sum 0
    foreach point [lindex $chain 1] {
      incr sum [lindex $point 0]
    }
    lappend by_x [list [expr {$sum / [llength [lindex $chain 1]]}] $chain]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set pins {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    lassign [$bterm getFirstPinLocation] found x y
    lappend pins [list $x $k]
  }
  set pins [lsort -integer -index 0 $pins]

  set scan_enable [port_net $block scan_en]
  set ::scan_pin_xs {}
  set dbu [$block getDbUnitsPerMicron]
  set out [open $order_file w]
  puts $out "# chain index instance clock x_um y_um inverted, instances as in the netlist, unescaped"
  puts $out "# inverted: the flop's QN holds the complement of the bit shifted in at scan_in"
  foreach entry $by_x pin $pins {
    lassign $entry mean chain
    lassign $chain clock members
    set k [lindex $pin 1]
    set previous [port_net $block "scan_in\[$k\]"]
    set index 0
    puts $out "chain $k clock $clock length [llength $members] scan_in\[$k\] scan_out\[$k\]"
    foreach point $members {
      lassign $point x y inst
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      puts $out [format "%d %d %s %s %.2f %.2f %d" $k $index [string map {\\ {}} [$inst getName]] $clock \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {($index + 1) % 2}]]
      incr index
    }

    # scan_out leaves its tie cell for the last flop's QN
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
        # Synthesis also used the port's tie as a constant for SRAM data
        # pins. That net stays, but under the port's name it would become a
        # second driver of scan_out in every netlist written from here.
        $old rename "scan_out_${k}_tie"
      }
    }
    $bterm connect $previous
    move_scan_pin "scan_in\[$k\]" [um_of [lindex $members 0 0]]
    move_scan_pin "scan_out\[$k\]" [um_of [lindex $members end 0]]
    puts "scan chain $k: $clock, [llength $members] flops"
  }
  close $out
}
