# Clock tree of the solver engine

set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
open_stage 2_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {um} {
  return [expr {round($um * $::dbu)}]
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Cells of the tree. SLVT is kept for the clock tree, a few dozen cells.
set root_buffer BUFx12f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gate_cell ICGx4_ASAP7_75t_L
unset_dont_use $tree_buffers

# the engine's clock gate
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "clock tree: [llength $gates] clock gates, the engine has one"
}
set gate [lindex $gates 0]
set gated_net [[$gate findITerm GCLK] getNet]

# Buffer clock pins come off the gate and are hung on copies of it once the
# tree stands, because the tree builder would give the macros a tree of
# their own. Each pin's old driver is kept in a file for that step.
set buffer_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend buffer_pins [list [$inst getName] [[$iterm getMTerm] getName] [[[$net getFirstOutput] getInst] getName]]
      $iterm disconnect
    }
  }
}
puts "buffer clock pins off the tree: [llength $buffer_pins]"

# Root buffer below the clock pin, in the top row, so that the pin sees one
# small load and the engine's insertion does not depend on the top's wire.
set clock_net [[$block findBTerm $clock_port] getNet]
set root_net [odb::dbNet_create $block clk_root_net]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block [$db findMaster $root_buffer] clk_root]
set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set root_x [expr {floor(([um [$pin_box xMin]] - [um [[$root getMaster] getWidth]] / 2) / $site_width) * $site_width}]
set top_row [lindex [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]] end 0]
$root setOrient [$top_row getOrient]
$root setLocation [dbu $root_x] [lindex [$top_row getOrigin] 1]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $root_net

# The gate moves to the middle of its registers and takes a stronger cell,
# so that its tree is no deeper than it needs to be.
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$gated_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
$gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$gate swapMaster [$db findMaster $gate_cell]
puts [format "clock gate %s at %.2f %.2f for %d registers" [$gate getName] [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]] $count]

detailed_placement
$root setPlacementStatus FIRM

# tree behind the gate; the tool's own options, such as a bound on skew,
# come from the environment
set tool_args [expr {[info exists ::env(PNR_CTS_ARGS)] ? $::env(PNR_CTS_ARGS) : ""}]
clock_tree_synthesis -clk_nets [list [$gated_net getName]] -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] {*}$tool_args

global_connect

set out [open $results/3_cts_buffer_clocks.txt w]
foreach entry $buffer_pins {
  puts $out [join $entry " "]
}
close $out
write_db $results/3_cts_tree.odb
write_def $results/3_cts_tree.def
