# Picture of the tni6 layout with the engines marked

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# each engine outlined and named at its middle
select -type Inst -name g_engine* -highlight 2
set engines 0
foreach inst [$block getInsts] {
  if {![regexp {^g_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
  gui::add_label $x $y "engine $engine" center white 48
  incr engines
}
if {$engines == 0} {
  error "picture: $::env(LAYOUT_DEF) holds no engine"
}

# Supplies would hide the cells. About 0.105 um a pixel draws the die some
# 3300 pixels wide, and the picture is scaled down afterwards.
set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / $um}] [expr {[$die yMin] / $um}] [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]] \
  -resolution 0.105 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_PNG)
