# Picture of the spare islands over the final layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# island boxes, um
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
  if {[dict exists $islands $island]} {
    lassign [dict get $islands $island] x0 y0 x1 y1
    lassign $corners a0 b0 a1 b1
    set corners [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
  dict set islands $island $corners
}
if {[dict size $islands] == 0} {
  error "spares picture: $::env(LAYOUT_DEF) holds no spare cells"
}
puts "spares picture: [dict size $islands] islands"

# An island is 5.4 x 0.54 um, two pixels high once the picture is scaled
# down, so each gets a square mark with its number inside.
select -type Inst -name spare_* -highlight 3
dict for {island corners} $islands {
  lassign $corners x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  gui::add_label $x $y "\u25a1" center magenta 72
  gui::add_label $x $y $island center white 20
}

# Routing and supplies would hide the marks. The viewer needs the area
# spelled out, since its window is never shown, and 0.105 um a pixel draws
# the die about 3000 pixels wide, as the layout picture is drawn.
set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / $um}] [expr {[$die yMin] / $um}] [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]] \
  -resolution 0.105 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_PNG)
