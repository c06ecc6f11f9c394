# Floorplan of tni

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_verilog $::env(PNR_NETLIST)
link_design tni
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl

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

# cell and macro area
set db [ord::get_db]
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
    set twin_master [$db findMaster [lindex $twin 0]]
    set scan_area [expr {$scan_area + [um [$twin_master getWidth]] * [um [$twin_master getHeight]] - $area}]
    incr flops
  }
}

# outline: 2:1 core at the target utilization, snapped to rows and sites
set core_area [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect_ratio * $core_height / $site_width) * $site_width}]
if {[info exists frozen_core] && [llength $frozen_core] == 2} {
  puts [format "outline from this netlist %.2f x %.2f um, frozen %.2f x %.2f um" \
    $core_width $core_height {*}$frozen_core]
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set utilization [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set report [open $results/reports/floorplan.rpt w]
foreach line [list \
  [format "standard cells      %10.1f um2 (%d flops)" $cell_area $flops] \
  [format "scan allowance      %10.1f um2" $scan_area] \
  [format "macros              %10.1f um2" $macro_area] \
  [format "core                %10.1f um2, %.2f x %.2f um" [expr {$core_width * $core_height}] $core_width $core_height] \
  [format "die                 %10.1f um2, %.2f x %.2f um" [expr {$die_width * $die_height}] $die_width $die_height] \
  [format "utilization         %10.1f %%" $utilization]] {
  puts $line
  puts $report $line
}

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

# Pin edges are the west side in R0. MY turns them east.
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

# input buffer: two columns of two at the middle of the west edge, pins east
set input_banks [find_macros fakeram7_256x32 u_re_in.g_bank(*).u_sram.u_macro]
lassign [macro_size [dict get $input_banks 0]] bank_width bank_height
set middle [expr {($y0 + $y1) / 2.0}]

# The stacked macros stand just their two halos apart on the pin track grid,
# so no row fits between them.
set lower_y [expr {floor(($middle - $macro_halo - $bank_height) / $macro_y_step) * $macro_y_step}]
set upper_y [snap_up [expr {$lower_y + $bank_height + 2 * $macro_halo}] $macro_track_y]
set column_x [list $x0 [snap_up [expr {$x0 + $bank_width + $pin_channel}] $macro_x_step]]
dict for {bank inst} $input_banks {
  put_macro $inst [lindex $column_x [expr {$bank / 2}]] [expr {$bank % 2 ? $upper_y : $lower_y}] MY
}
set west_block_x [expr {[lindex $column_x 1] + $bank_width + $pin_channel}]

# Macros in a row along an edge come in facing pairs that share one channel
# (pins east, then pins west), and pairs stand back to back.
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
proc row_width {insts} {
  set width 0
  foreach inst $insts {
    lassign [macro_size $inst] w h
    set width [expr {$width + $w + ([incr count] % 2 ? $::pin_channel : 2 * $::macro_halo)}]
  }
  return [expr {$width - 2 * $::macro_halo}]
}

# pilot ring: north edge of the west half
set pilot [dict values [find_macros fakeram_256x64 u_pilot.g_ring(*).u_sram.u_macro]]
lassign [macro_size [lindex $pilot 0]] pilot_width pilot_height
set pilot_y [expr {floor(($y1 - $pilot_height) / $macro_y_step) * $macro_y_step}]
place_row $pilot $west_block_x $pilot_y

# accumulators: one row along the south edge of the west half
set accum [dict values [find_macros fakeram_256x128 u_accum.g_set(*).g_word(*).u_sram.u_macro]]
set accum_end [place_row $accum $west_block_x $y0]
set accum_top [expr {$y0 + [lindex [macro_size [lindex $accum 0]] 1]}]

# C/I buffers: stacked at the middle of the east edge, pins west
set ci [dict values [find_macros fakeram_256x64 u_rank.g_set(*).u_sram.u_macro]]
lassign [macro_size [lindex $ci 0]] ci_width ci_height
set ci_x [expr {floor(($x1 - $ci_width) / $macro_x_step) * $macro_x_step}]
set ci_y [expr {floor(($middle - $macro_halo - $ci_height) / $macro_y_step) * $macro_y_step}]
put_macro [lindex $ci 1] $ci_x $ci_y R0
put_macro [lindex $ci 0] $ci_x [snap_up [expr {$ci_y + $ci_height + 2 * $macro_halo}] $macro_track_y] R0

# Engine buffers: a facing pair (matrix, factor) beside each engine. The
# first half of the engines, rounded up, stand on the north edge of the east
# half and the rest on the south edge (0 to 2 and 3 to 5 with six), each
# row's pairs centered in equal shares of the span.
set matrix [find_macros fakeregfile_128x64 g_engine(*).u_engine.u_matrix_rf.u_macro]
set factor [find_macros fakeregfile_128x64 g_engine(*).u_engine.u_factor_rf.u_macro]
set engines [dict size $matrix]
set north_engines [expr {($engines + 1) / 2}]
set engine_west [expr {max($accum_end, $x0 + $core_width / 2.0) + $pin_channel}]
set engine_east [expr {$ci_x - 2 * $pin_channel}]
lassign [macro_size [dict get $matrix 0]] rf_width rf_height
set pair_width [row_width [list [dict get $matrix 0] [dict get $factor 0]]]
for {set engine 0} {$engine < $engines} {incr engine} {
  if {$engine < $north_engines} {
    set count $north_engines
    set column $engine
    set y [expr {floor(($y1 - $rf_height) / $macro_y_step) * $macro_y_step}]
  } else {
    set count [expr {$engines - $north_engines}]
    set column [expr {$engine - $north_engines}]
    set y $y0
  }
  set band [expr {($engine_east - $engine_west) / $count}]
  set x [expr {$engine_west + ($column + 0.5) * $band - $pair_width / 2}]
  place_row [list [dict get $matrix $engine] [dict get $factor $engine]] $x $y
}

# Channel mouths: rows are cut inside the channels, but cells at the open end
# of each pair's channel would choke the pins' routes. Global placement keeps
# a channel's width beyond the end free. The blockage is soft because well
# taps already stand there.
foreach pair $facing_pairs {
  lassign $pair left bottom right top
  if {$bottom - $y0 < $macro_halo} {
    create_blockage -region [list $left $top $right [expr {$top + $pin_channel}]] -soft
  } else {
    create_blockage -region [list $left [expr {$bottom - $pin_channel}] $right $bottom] -soft
  }
}
puts "macros placed: [llength $placed_macros], facing pairs: [llength $facing_pairs]"

# rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Clock tap sites: the trunk runs from a root buffer at the clock pin north to
# the band between the accumulators and the pilot ring, then east along it,
# with one tap in the west half, one in each engine row and one at the east
# end. Each site is kept free of cells for its buffer.
set clock_x [expr {$x0 + 2.0}]
set spine_y [expr {($accum_top + $pilot_y) / 2}]
set engine_middle [expr {($engine_west + $engine_east) / 2}]
set clock_taps [list \
  root [list $clock_x [expr {$y0 + 4 * $row_height}]] \
  west [list [expr {($x0 + $engine_west) / 2}] $spine_y] \
  engines_north [list $engine_middle [expr {($middle + $y1 - $rf_height) / 2}]] \
  engines_south [list $engine_middle [expr {($middle + $y0 + $rf_height) / 2}]] \
  east [list [expr {$ci_x - 3 * $pin_channel}] $middle]]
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
  set y [snap $y $row_height]

  # step east until the site clears the well taps
  set clear 0
  while {!$clear} {
    set clear 1
    foreach box $fixed_boxes {
      lassign $box left bottom right top
      if {$left < $x + $site_w && $right > $x && $bottom < $y + $site_h && $top > $y} {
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
foreach name {west engines_north engines_south east} {
  lassign [dict get $clock_taps $name] x y
  puts $out "dict set clock_trunk $name {{$root_x $root_y} {$spine_start} {$x $spine_y} {$x $y}}"
}
close $out

# Pins. The clock and the scan pins are placed by hand: a scan_in and
# scan_out pair for each chain, evenly along the south edge, so that every
# chain's strip has its pins below it. Their M5 passes over the macros.
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $clock_x 0.1] -force_to_die_boundary
set scan_pitch [expr {$core_width / $scan_chains}]
for {set k 0} {$k < $scan_chains} {incr k} {
  set x [expr {$x0 + ($k + 0.5) * $scan_pitch}]
  place_pin -pin_name "scan_in\[$k\]" -layer $pin_layer_vertical -location [list [expr {$x - 1.0}] 0.1] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer $pin_layer_vertical -location [list [expr {$x + 1.0}] 0.1] -force_to_die_boundary
}

# The other pins keep off the edges where a macro stands against them, since
# on the west and east edges its obstruction covers the pin layer.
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
  if {[um [$box yMin]] - $y0 < $macro_halo} {
    lappend excludes -exclude bottom:$left-$right
  }
  if {$y1 - [um [$box yMax]] < $macro_halo} {
    lappend excludes -exclude top:$left-$right
  }
}
set half [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports s_axis_re_*] -region left:*
set_io_pin_constraint -pin_names [get_ports m_axis_res_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {s_axil_* ctl_phase}] -region top:0-$half
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en test_mode}] -region bottom:0-$west_block_x
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 1.0 {*}$excludes

# scan flops, before the grid so they join it
scan_swap

source $flow_dir/pdn.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
