# Floorplan of the solver engine

source [file join [file dirname [info script]] setup.tcl]
source $engine_dir/scan.tcl

read_verilog $::env(ENGINE_NETLIST)
link_design tni_engine
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap_up {value step} {
  return [expr {ceil(double($value) / $step - 1e-6) * $step}]
}

# cell, scan and buffer area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set scan_area [expr {$scan_area + [um [$twin_master getWidth]] * [um [$twin_master getHeight]] - $area}]
    incr flops
  }
}

# outline
lassign $die_size die_width die_height
set x0 0.0
set y0 $south_margin
set x1 $die_width
set y1 [expr {$die_height - $pin_band}]
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set report [open $results/reports/floorplan.rpt w]
foreach line [list \
  [format "standard cells      %10.1f um2 (%d flops)" $cell_area $flops] \
  [format "scan allowance      %10.1f um2" $scan_area] \
  [format "buffers             %10.1f um2" $macro_area] \
  [format "core                %10.1f um2, %.2f x %.2f um, %.2f um in from the south edge, %.2f um from the north" \
    $core_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $south_margin $pin_band] \
  [format "die                 %10.1f um2, %.2f x %.2f um" [expr {$die_width * $die_height}] $die_width $die_height] \
  [format "utilization         %10.1f %% of the core, %.1f %% of the die" [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($die_width * $die_height)}]]] {
  puts $line
  puts $report $line
}
close $report

# Buffers: a column against the west edge, pins east toward the logic, the
# matrix buffer on top, below the record pins. Their M4 obstructions cover
# them whole, so they stand two M4 tracks apart. No row runs between them,
# and the rows above the column cross its supply straps, which joins the
# buffers' grid to the rails. The matrix buffer is turned by 180
# degrees (pins still east), so that both buffers' clock pins come to the
# middle of the column, beside each other and near the clock gate.
proc find_buffer {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::buffer_master && [regexp "^u_${name}_rf\[./\]u_macro$" [$inst getName]]} {
      return $inst
    }
  }
  error "no $::buffer_master for u_${name}_rf"
}
set factor [find_buffer factor]
set matrix [find_buffer matrix]
set buffer_height [um [[$factor getMaster] getHeight]]
set factor_y [snap_up $y0 0.048]
set matrix_y [snap_up [expr {$factor_y + $buffer_height + 0.096}] 0.048]
foreach {inst y orientation} [list $factor $factor_y MY $matrix $matrix_y R180] {
  place_macro -macro_name [$inst getName] -location [list $x0 $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
puts [format "buffers at x %.3f: factor y %.3f, matrix y %.3f" $x0 $factor_y $matrix_y]

# rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# scan flops, before the grid so they join it
scan_swap

source $engine_dir/pdn.tcl

# Pins. Every other M5 track along the north edge is a slot. The result bus
# fills the east end slot by slot, the clock and scan pins stand just west
# of it, and the record pins spread over the rest. The result bus needs 28 um
# at the least pitch, so the clock sits a little west of the edge's middle.
# The record pins face the matrix buffer's column.
set first_track 0.012
set corner_keep 0.5
set pin_y [expr {$die_height - $pin_depth / 2}]
set slots {}
for {set x [snap_up [expr {$corner_keep - $first_track}] $pin_pitch]} {$x + $first_track <= $die_width - $corner_keep} {set x [expr {$x + $pin_pitch}]} {
  lappend slots [expr {$x + $first_track}]
}
proc group_ports {entries} {
  set names {}
  foreach entry $entries {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {$name eq $entry} {
        lappend names $name
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit] && $base eq $entry} {
        lappend bits [list $bit $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}
set record [group_ports [dict get $pin_groups record]]
set middle [group_ports [dict get $pin_groups middle]]
set result [group_ports [dict get $pin_groups result]]
set gap 2
set result_start [expr {[llength $slots] - [llength $result]}]
set middle_start [expr {$result_start - $gap - [llength $middle]}]
set record_span [expr {$middle_start - $gap}]
if {$record_span < [llength $record]} {
  error "pins: [llength $slots] slots on the north edge, too few"
}
set placement {}
set index 0
foreach name $record {
  lappend placement $name [lindex $slots [expr {($index * $record_span) / [llength $record]}]]
  incr index
}
set index $middle_start
foreach name [concat $middle $result] {
  lappend placement $name [lindex $slots $index]
  incr index
  if {$index == $middle_start + [llength $middle]} {
    set index $result_start
  }
}
foreach {name x} $placement {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins not placed: $unplaced"
}
set clock_x [dict get $placement $clock_port]
puts [format "pins: %d on the north edge, clk at x %.3f of %.2f um" [expr {[llength $placement] / 2}] $clock_x $die_width]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
