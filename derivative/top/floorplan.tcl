# Floorplan of tni6

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_verilog $::env(PNR_NETLIST)
link_design tni
tool_settings
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil(double($value) / $step - 1e-6) * $step}]
}
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc scan_extra {master} {
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    return ""
  }
  return [expr {[master_area [$::db findMaster [lindex $twin 0]]] - [master_area $master]}]
}

# the top's cells, SRAMs and engines
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set engine_count 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $engine_master} {
    incr engine_count
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set extra [scan_extra $master]
  if {$extra ne ""} {
    set scan_area [expr {$scan_area + $extra}]
    incr flops
  }
}
lassign $engine_outline engine_width engine_height
set engine_area [expr {$engine_width * $engine_height}]

# The engine's own content, from its synthesized netlist where make gives
# it, counts toward the overall utilization. Its two-port buffers are read
# here for their size alone.
read_lef $platform/lef/fakeregfile_128x64.lef
set engine_content ""
if {[info exists ::env(ENGINE_NETLIST)] && [file exists $::env(ENGINE_NETLIST)]} {
  set engine_content 0.0
  set engine_flops 0
  set in [open $::env(ENGINE_NETLIST)]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\S+\s+\($} $line -> master_name]} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set engine_content [expr {$engine_content + [master_area $master]}]
    set extra [scan_extra $master]
    if {$extra ne ""} {
      set engine_content [expr {$engine_content + $extra}]
      incr engine_flops
    }
  }
  close $in
}

# outline: the frozen core, checked against this netlist by the 63% rule
set own_area [expr {$cell_area + $scan_area + $macro_area}]
set core_area [expr {$own_area / $core_utilization + $engine_count * $engine_area}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect_ratio * $core_height / $site_width) * $site_width}]
puts [format "outline from this netlist %.2f x %.2f um, frozen %.2f x %.2f um" \
  $core_width $core_height {*}$frozen_core]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set core_area [expr {$core_width * $core_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set lines [list \
  [format "standard cells      %10.1f um2 (%d flops)" $cell_area $flops] \
  [format "scan allowance      %10.1f um2" $scan_area] \
  [format "SRAMs               %10.1f um2" $macro_area] \
  [format "engine outlines     %10.1f um2 (%d of %.2f x %.2f um)" [expr {$engine_count * $engine_area}] $engine_count $engine_width $engine_height] \
  [format "core                %10.1f um2, %.2f x %.2f um" $core_area $core_width $core_height] \
  [format "die                 %10.1f um2, %.2f x %.2f um" [expr {$die_width * $die_height}] $die_width $die_height] \
  [format "top utilization     %10.1f %% of the core outside the engines" \
    [expr {100.0 * $own_area / ($core_area - $engine_count * $engine_area)}]]]
if {$engine_content ne ""} {
  lappend lines \
    [format "engine content      %10.1f um2 each (%d flops with scan)" $engine_content $engine_flops] \
    [format "utilization         %10.1f %% overall" [expr {100.0 * ($own_area + $engine_count * $engine_content) / $core_area}]]
}
set report [open $results/reports/floorplan.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# Macros are found by master and instance name, with either separator that
# flattening may leave, and with escaped brackets.
proc find_macros {master pattern} {
  set found {}
  set regex ^[string map [list . {[./]} (*) {\\?\[(\d+)\\?\]}] $pattern]$
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $regex [$inst getName] -> a b]} {
      lappend found [list [string trim "$a $b"] $inst]
    }
  }
  if {[llength $found] == 0} {
    error "no $master matches $pattern"
  }
  return [concat {*}[lsort -dictionary -index 0 $found]]
}

# SRAM pin edges are the west side in R0. MY turns them east.
set placed_macros {}
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend ::placed_macros $inst
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Macros in a row along an edge come in facing pairs that share one channel
# (pins east, then pins west), and pairs stand back to back. The result is
# the x where a next macro may stand, two halos on.
set facing_pairs {}
proc place_row {insts x y} {
  set x [snap_up $x $::macro_x_step]
  foreach inst $insts {
    lassign [macro_size $inst] width height
    if {[incr count] % 2} {
      put_macro $inst $x $y MY
      set pair_x $x
      set x [snap_up [expr {$x + $width + $::pin_channel}] $::macro_x_step]
    } else {
      put_macro $inst $x $y R0
      lappend ::facing_pairs [list $pair_x $y [expr {$x + $width}] [expr {$y + $height}]]
      set x [snap_up [expr {$x + $width + 2 * $::macro_halo}] $::macro_x_step]
    }
  }
  return $x
}

# Input buffer and pilot ring: one row along the north edge from the
# north-west corner. The RE pins come in on the west edge below the input
# buffer.
set input_banks [dict values [find_macros fakeram7_256x32 u_re_in.g_bank(*).u_sram.u_macro]]
set pilot [dict values [find_macros fakeram_256x64 u_pilot.g_ring(*).u_sram.u_macro]]
set north_height [lindex [macro_size [lindex $pilot 0]] 1]
set north_y [expr {floor(($y1 - $north_height) / $macro_y_step) * $macro_y_step}]
set pilot_x [place_row $input_banks $x0 $north_y]
set north_end [place_row $pilot $pilot_x $north_y]

# Accumulators: one row on the south edge from the west edge. It stands a
# few rows up, since those rows along the edge carry the clock root beside
# the clock pin and the buffers of the south pins.
set accum [dict values [find_macros fakeram_256x128 u_accum.g_set(*).g_word(*).u_sram.u_macro]]
set accum_y [expr {$y0 + [snap_up [expr {$south_rows * $row_height + $macro_halo}] $macro_y_step]}]
set accum_end [place_row $accum $x0 $accum_y]
set accum_right [expr {$accum_end - 2 * $macro_halo}]
set accum_top [expr {$accum_y + [lindex [macro_size [lindex $accum 0]] 1]}]

# C/I buffers: stacked at the middle of the east edge, pins west
set middle [expr {($y0 + $y1) / 2.0}]
set ci [dict values [find_macros fakeram_256x64 u_rank.g_set(*).u_sram.u_macro]]
lassign [macro_size [lindex $ci 0]] ci_width ci_height
set ci_x [expr {floor(($x1 - $ci_width) / $macro_x_step) * $macro_x_step}]
set ci_y [expr {floor(($middle - $macro_halo - $ci_height) / $macro_y_step) * $macro_y_step}]
put_macro [lindex $ci 1] $ci_x $ci_y R0
put_macro [lindex $ci 0] $ci_x [snap_up [expr {$ci_y + $ci_height + 2 * $macro_halo}] $macro_track_y] R0

# Engines: two rows of three in the east part, the first half of the
# engines along the north edge (MX, pins down) and the rest along the south
# edge (R0, pins up), so that every engine's pins face the channel between
# the rows. The field starts two halos past the pilot ring, or far enough
# past the accumulators for rows of the least tapped width between them.
set engines [find_macros $engine_master g_engine(*).u_engine]
set engine_total [dict size $engines]
set north_engines [expr {($engine_total + 1) / 2}]
set engine_west [snap_up [expr {max($north_end, $accum_right + 2 * $macro_halo + $row_min_width)}] $macro_x_step]
set engine_columns {}
set x $engine_west
for {set column 0} {$column < $north_engines} {incr column} {
  lappend engine_columns $x
  set x [snap_up [expr {$x + $engine_width + $engine_gap}] $macro_x_step]
}
set engine_east [expr {[lindex $engine_columns end] + $engine_width}]
if {$engine_east + $pin_channel > $ci_x + 1e-6} {
  error [format "engine field ends at %.2f um, within a pin channel of the C/I buffers at %.2f um" $engine_east $ci_x]
}
set north_engine_y [expr {$y1 - $engine_height}]
dict for {engine inst} $engines {
  if {$engine < $north_engines} {
    put_macro $inst [lindex $engine_columns $engine] $north_engine_y MX
  } else {
    put_macro $inst [lindex $engine_columns [expr {$engine - $north_engines}]] $y0 R0
  }
}
set channel_bottom [expr {$y0 + $engine_height}]
set channel_top $north_engine_y
puts [format "engine field %.2f to %.2f um, channel %.2f to %.2f um (%.2f um)" \
  $engine_west $engine_east $channel_bottom $channel_top [expr {$channel_top - $channel_bottom}]]

# Channel mouths: rows are cut inside the SRAM channels, but cells at the
# open end of each pair's channel would choke the pins' routes. Global
# placement keeps a channel's width beyond the end free. The blockage is
# soft because well taps already stand there.
foreach pair $facing_pairs {
  lassign $pair left bottom right top
  if {$bottom - $y0 < $north_height} {
    create_blockage -region [list $left $top $right [expr {$top + $pin_channel}]] -soft
  } else {
    create_blockage -region [list $left [expr {$bottom - $pin_channel}] $right $bottom] -soft
  }
}
puts "macros placed: [llength $placed_macros], facing pairs: [llength $facing_pairs]"

# rows and taps; the halo also keeps the top's cells off the engines
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Clock tap sites. The trunk runs from a root buffer at the clock pin north
# over the accumulators to the spine, where the band between the
# accumulators and the north row meets the channel, then east along it. Two
# taps serve the west part, one the channel and one its east end by the C/I
# buffers. The engines' clock pins hang on the trunk ahead of the taps.
set clock_x [expr {$x0 + 2.0}]
set band_bottom [expr {$accum_top + $macro_halo}]
set band_top [expr {$north_y - $macro_halo}]
set spine_y [expr {(max($band_bottom, $channel_bottom + $macro_halo) + min($band_top, $channel_top - $macro_halo)) / 2}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set clock_taps [list \
  root [list $clock_x [expr {$y0 + $row_height}]] \
  west [list [expr {$x0 + ($engine_west - $x0) / 4}] $band_middle] \
  centre [list [expr {$x0 + 3 * ($engine_west - $x0) / 4}] $band_middle] \
  channel [list [expr {($engine_west + $engine_east) / 2}] $channel_middle] \
  east [list [expr {$engine_east + $macro_halo}] $channel_middle]]
set tap_site {2.16 1.62}
lassign $tap_site site_w site_h
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set out [open $results/clock_taps.tcl w]
puts $out "set clock_tap_site {$tap_site}"
dict for {name location} $clock_taps {
  lassign $location x y
  set x [snap $x $site_width]
  set y [expr {$y0 + round(($y - $y0) / $row_height) * $row_height}]

  # step east until the site clears the well taps and the macros' halos
  set clear 0
  while {!$clear} {
    set clear 1
    foreach box $fixed_boxes {
      lassign $box left bottom right top
      set master_halo [expr {$right - $left > 5 ? $macro_halo : 0}]
      if {$left - $master_halo < $x + $site_w && $right + $master_halo > $x
          && $bottom - $master_halo < $y + $site_h && $top + $master_halo > $y} {
        set x [expr {$x + $site_width}]
        set clear 0
        break
      }
    }
  }
  set x [format %.3f $x]
  set y [format %.3f $y]
  create_blockage -region [list $x $y [expr {$x + $site_w}] [expr {$y + $site_h}]]
  puts $out "dict set clock_taps $name {$x $y}"
  dict set clock_taps $name [list $x $y]
}

# trunk paths from the root, as corner points (M7 north-south, M6 east-west)
lassign [dict get $clock_taps root] root_x root_y
set spine_start [list $root_x $spine_y]
puts $out "set clock_spine_y $spine_y"
puts $out "set engine_channel {$engine_west $channel_bottom $engine_east $channel_top}"
foreach name {west centre channel east} {
  lassign [dict get $clock_taps $name] x y
  puts $out "dict set clock_trunk $name {{$root_x $root_y} {$spine_start} {$x $spine_y} {$x $y}}"
}
close $out

# Pins. The clock and the scan pins are placed by hand: a scan_in and
# scan_out pair for each chain, evenly along the south edge, so that every
# chain's strip has its pins below it. Their M5 passes over the SRAMs.
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $clock_x 0.1] -force_to_die_boundary
set scan_pitch [expr {$core_width / $scan_chains}]
for {set k 0} {$k < $scan_chains} {incr k} {
  set x [expr {$x0 + ($k + 0.5) * $scan_pitch}]
  place_pin -pin_name "scan_in\[$k\]" -layer $pin_layer_vertical -location [list [expr {$x - 1.0}] 0.1] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer $pin_layer_vertical -location [list [expr {$x + 1.0}] 0.1] -force_to_die_boundary
}

# The other pins keep off the stretches of edge where a macro's obstruction
# covers their layer: an SRAM's covers M4 on the west and east edges, an
# engine's covers M5 as well, so north and south too.
set excludes {}
foreach inst $placed_macros {
  set box [$inst getBBox]
  set left [expr {[um [$box xMin]] - $macro_halo}]
  set right [expr {[um [$box xMax]] + $macro_halo}]
  set bottom [expr {[um [$box yMin]] - $macro_halo}]
  set top [expr {[um [$box yMax]] + $macro_halo}]
  if {[um [$box xMin]] - $x0 < $macro_halo} {
    lappend excludes -exclude left:$bottom-$top
  }
  if {$x1 - [um [$box xMax]] < $macro_halo} {
    lappend excludes -exclude right:$bottom-$top
  }
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  if {[um [$box yMin]] - $y0 < $macro_halo} {
    lappend excludes -exclude bottom:$left-$right
  }
  if {$y1 - [um [$box yMax]] < $macro_halo} {
    lappend excludes -exclude top:$left-$right
  }
}
# A grade that must drop into release 2.0's place names that release's pin
# positions (PIN_PLACEMENT), which replace the placer's choice.
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
} else {
  set half [expr {$die_width / 2}]
  set_io_pin_constraint -pin_names [get_ports s_axis_re_*] -region left:*
  set_io_pin_constraint -pin_names [get_ports m_axis_res_*] -region right:*
  set_io_pin_constraint -pin_names [get_ports {s_axil_* ctl_phase}] -region top:0-$half
  set_io_pin_constraint -pin_names [get_ports {rst_n scan_en test_mode}] -region bottom:0-$engine_west
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 1.0 {*}$excludes
}

# scan flops, before the grid so they join it
scan_swap

source $top_dir/pdn.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
