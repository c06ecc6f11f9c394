# The engine's LEF read back as the top reads it

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(ENGINE_LEF)
set master [[ord::get_db] findMaster tni_engine]
if {$master eq "NULL"} {
  error "engine lef: no macro tni_engine in $::env(ENGINE_LEF)"
}
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    incr signals
  }
}
set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "engine lef read back: $signals signal pins, supplies [lsort $supplies], obstructions on [join $obstructions { }]"
if {[lsort $supplies] ne {VDD VSS} || $obstructions ne {M1 M2 M3 M4 M5}} {
  error "engine lef: read back with supplies '$supplies' and obstructions '$obstructions'"
}
