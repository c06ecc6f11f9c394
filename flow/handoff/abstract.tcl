# LEF abstract of the final layout, with the supply straps on M8 and M9 as pins

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$master.lef
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# The M9 straps are the supply pins of the database. The M8 straps under
# them are only special wiring, so each becomes a pin shape of its net here,
# in this session alone.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "abstract: no supply net or pin $name"
  }
  set pin [odb::dbBPin_create $bterm]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  if {$count == 0} {
    error "abstract: $name has no M8 straps"
  }
  $pin setPlacementStatus FIRM
  puts "abstract: $name gets $count M8 straps as pin shapes"
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)
