# Reads the hand-off views back: the physical views and both Liberty models,
# or the netlist with one corner's parasitics and one mode's constraints

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF_DIR)
set macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

if {$::env(HANDOFF_READ) eq "physical"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macros {
    read_lef $platform/lef/$master.lef
  }

  # abstract
  read_lef $views/tni.lef
  set master [[ord::get_db] findMaster tni]
  puts "readback: lef tni [$master getWidth] x [$master getHeight] dbu, [llength [$master getMTerms]] pins"

  # layout with its scan chains
  read_def $views/tni.def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts "readback: def [$block getName] [expr {[$die xMax] - [$die xMin]}] x [expr {[$die yMax] - [$die yMin]}] dbu,\
    [llength [$block getBTerms]] pins, [llength [$block getInsts]] instances"
  foreach chain [[$block getDft] getScanChains] {
    set flops {}
    foreach partition [$chain getScanPartitions] {
      foreach list [$partition getScanLists] {
        foreach scan_inst [$list getScanInsts] {
          lappend flops [string map {\\ {}} [[$scan_inst getInst] getName]]
        }
      }
    }
    puts "readback: scan [$chain getName] [[lindex [$chain getScanPartitions] 0] getName] [llength $flops]\
      [lindex $flops 0] [lindex $flops end]"
  }

  # spare cells, for the spare map
  set um [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
      set box [$inst getBBox]
      puts [format "readback: spare %s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($um)}] [expr {[$box yMin] / double($um)}] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }

  # timing models
  foreach corner {ss ff} {
    read_liberty $views/tni_$corner.lib
    foreach pin [get_lib_pins tni_$corner/tni/*] {
      puts "readback: liberty tni_$corner pin [get_name $pin]"
    }
  }
  exit
}

# netlist, parasitics and constraints of one mode at one corner
set corner $::env(HANDOFF_CORNER)
set tag [string toupper $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master $macros {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/NLDM/$master.lib
}

read_verilog $views/tni.v
link_design tni
puts "readback: netlist [llength [get_cells *]] instances"

# Outputs that drive no load, such as unused adder carries and SRAM read
# bits, have no wire and so no parasitics. Only loaded drivers count.
read_spef $views/tni_$corner.spef
set handle [file tempfile listing]
close $handle
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set unannotated 0
set loaded 0

# An output with no net at all makes the net lookup warn. Those warnings
# are held back for this loop only.
suppress_message STA 101
suppress_message STA 361
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr unannotated
  set net [get_nets -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    incr loaded
    puts "readback: no parasitics on loaded net [get_full_name $net]"
  }
}
unsuppress_message STA 101
unsuppress_message STA 361
close $handle
file delete $listing
puts "readback: parasitics $unannotated unannotated drivers, $loaded of them with a load"

puts "readback: sdc $::env(HANDOFF_MODE) $corner begin"
read_sdc $views/tni_$::env(HANDOFF_MODE)_$corner.sdc
puts "readback: sdc $::env(HANDOFF_MODE) $corner end"
puts "readback: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "readback: setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"
