# Placement groups of the faster grade's port stages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Group cells fill this share of their fence, since repair sizes up the
# cells on the port paths and the buffers that it puts behind a member join
# the member's group.
set group_utilization 0.55

# The port buffers join no group and stand in this channel between a fence
# and the pins' edge.
set port_channel 2.16

# A tall stretch would give a fence narrower than a few scan flops, which
# the legalizer cannot fill across its rows.
set fence_min_width 5.0

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

proc port_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The stretch of the pins' edge that holds the ready pin, between the
# halos of the macros that stand at that edge, and the stage's pins on it
proc edge_stretch {side ready pattern} {
  set ready_y [port_y $ready]
  set low $::core_bottom
  set high $::core_top
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set at_edge [expr {$side eq "west" ? [$box xMin] / $::dbu - $::core_left : $::core_right - [$box xMax] / $::dbu}]
    if {$at_edge > $::pin_channel} {
      continue
    }
    set bottom [expr {[$box yMin] / double($::dbu) - $::macro_halo}]
    set top [expr {[$box yMax] / double($::dbu) + $::macro_halo}]
    if {$bottom > $ready_y} {
      set high [expr {min($high, $bottom)}]
    } elseif {$top < $ready_y} {
      set low [expr {max($low, $top)}]
    }
  }
  set pins {}
  foreach bterm [$::block getBTerms] {
    set y [port_y [$bterm getName]]
    if {[string match $pattern [$bterm getName]] && $y > $low && $y < $high} {
      lappend pins $y
    }
  }
  set pins [lsort -real $pins]
  return [list $low $high [lindex $pins 0] [lindex $pins end] [llength $pins]]
}

# An exclusive fence over the whole stretch, between the macros that bound
# it, a channel in from the edge and as wide as the cells need. Release
# 2.0's pins leave short stretches between the C/I buffers, so the fence
# takes the stretch's height rather than that of its pins.
proc port_fence {name side ready pattern insts} {
  lassign [edge_stretch $side $ready $pattern] low high first last count
  set bottom [expr {$::core_bottom + ceil(($low - $::core_bottom) / $::row_height - 1e-6) * $::row_height}]
  set top [expr {$::core_bottom + floor(($high - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
  set area [cell_area $insts]
  set width [expr {ceil(max($area / $::group_utilization / ($top - $bottom), $::fence_min_width) / $::site_width) * $::site_width}]
  if {$side eq "west"} {
    set left [expr {$::core_left + $::port_channel}]
    set right [expr {$left + $width}]
  } else {
    set right [expr {$::core_right - $::port_channel}]
    set left [expr {$right - $width}]
  }

  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "placement group %s: %d cells, %.1f um2 in %.2f x %.2f um at (%.2f, %.2f), %d pins from %.2f to %.2f um" \
    $name [llength $insts] $area $width [expr {$top - $bottom}] $left $bottom $count $first $last]
}

# result stage: the whole of u_res_out, at the east pins that share a
# stretch with tready
set result_cells {}
foreach inst [$block getInsts] {
  if {[string match u_res_out.* [$inst getName]]} {
    lappend result_cells $inst
  }
}
port_fence result_stage east m_axis_res_tready m_axis_res_* $result_cells

# RE input stage: the gate that drives tready and the registers that take
# tdata and tlast straight from their pins. In the trial placement the
# registers of tvalid and tuser enabled the window queue's registers across
# the die with 35 to 42 ps to spare, and tready's own register ended a
# 14-stage path from that queue, so those stay with their logic. Where
# tready comes straight from a register, the fence would pin that register
# to the edge, so the script stops for the group to be decided again.
set re_cells {}
foreach iterm [[[$block findBTerm s_axis_re_tready] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    continue
  }
  set driver [$iterm getInst]
  if {[[$driver getMaster] isSequential]} {
    error "placement groups: s_axis_re_tready comes straight from the register [$driver getName]"
  }
  lappend re_cells $driver
}
foreach inst [$block getInsts] {
  if {[string match {u_re_in.in_data_q*} [$inst getName]] || [string match {u_re_in.in_last_q*} [$inst getName]]} {
    lappend re_cells $inst
  }
}
port_fence re_input_stage west s_axis_re_tready s_axis_re_* $re_cells
