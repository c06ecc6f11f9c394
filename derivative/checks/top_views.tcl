# Netlist and parasitics of the top's final layout, for the checks across both levels

set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {TOP_DEF ENGINE_LEF} {
  if {![file isfile $::env($name)]} {
    error "top views: no $name file '$::env($name)'"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
if {[$block getName] ne "tni"} {
  error "top views: the DEF's design is [$block getName], not tni"
}
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tni_engine"} {
    lappend engines [string map {\\ {}} [$inst getName]]
  }
}
set engines [lsort $engines]
puts "top views: [llength [$block getInsts]] instances, engines $engines"
if {[llength $engines] != 6} {
  error "top views: [llength $engines] instances of tni_engine, not 6"
}

# Physical cells have no timing view and no logic.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TOP_NETLIST)

# The layers' resistance and capacitance as the flow's own extraction sees
# them. The kit has one set of extraction rules, so one extraction serves every
# corner and is written once under each corner's name.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach spef $::env(TOP_SPEFS) {
  write_spef $spef
}
puts "top views: done"
