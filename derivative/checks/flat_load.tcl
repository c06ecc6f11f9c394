# Both levels of tni6 linked as one design at one corner, each level with its own parasitics

set corner $::env(FLAT_CORNER)
if {$corner ni {ss tt ff}} {
  error "flat: corner must be ss, tt or ff, not '$corner'"
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF} {
  if {![file isfile $::env($name)]} {
    error "flat: no $name file '$::env($name)'"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# The cells' libraries come first, since the first sets the units (ps, fF).
# The SRAMs have one typical view for every corner.
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $nldm/$master.lib
}

# No LEF is read, so each engine links as the logic of its own netlist and
# not as the macro of its abstract. A cell that no library has stops here.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
if {![link_design -hier -no_black_boxes tni]} {
  error "flat: the two netlists do not link from the libraries alone"
}

# the six engine instances
set engines {}
for {set index 0} {$index < 6} {incr index} {
  set name "g_engine\[$index\].u_engine"
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "tni_engine"} {
    error "flat: no engine instance $name of tni_engine"
  }
  lappend engines $name
}
set all_engines [get_cells -quiet -filter "ref_name == tni_engine" *]
if {[llength $all_engines] != 6} {
  error "flat: [llength $all_engines] instances of tni_engine in the top, not 6"
}
set engine_size [llength [get_cells {g_engine\[0\].u_engine/*}]]
puts "flat: linked [llength [get_cells -hierarchical *]] leaf cells, 6 engines of $engine_size cells at $corner"

# The top's parasitics end at the engine pins, and each engine's own file
# carries them on from its ports inward.
# FLAT_ENGINE_SPEFS, where given, names one file an engine in order, for
# the coupling measurement's extractions under the top's wires.
read_spef $::env(FLAT_TOP_SPEF)
set engine_spefs [lrepeat 6 $::env(FLAT_ENGINE_SPEF)]
if {[info exists ::env(FLAT_ENGINE_SPEFS)] && $::env(FLAT_ENGINE_SPEFS) ne ""} {
  set engine_spefs $::env(FLAT_ENGINE_SPEFS)
  if {[llength $engine_spefs] != 6} {
    error "flat: FLAT_ENGINE_SPEFS names [llength $engine_spefs] files, not 6"
  }
  foreach spef $engine_spefs {
    if {![file isfile $spef]} {
      error "flat: no engine parasitics '$spef'"
    }
  }
  puts "flat: each engine's own parasitics: $engine_spefs"
}
foreach engine $engines spef $engine_spefs {
  read_spef -path $engine $spef
}

# Outputs that drive no load (unused carries, SRAM read bits) have no wire
# and so no parasitics. Only loaded drivers count, and a net that crosses an
# engine's edge counts as loaded, since its loads on the other side are not
# among its pins here.
set boundary {}
foreach engine $engines {
  foreach pin [get_pins -of_objects [get_cells $engine]] {
    dict set boundary "$engine/[get_name $pin]" 1
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set boundary [get_full_name $net] 1
    }
  }
}
proc parasitics_count {} {
  set handle [file tempfile listing]
  close $handle
  report_parasitic_annotation -report_unannotated > $listing
  set handle [open $listing]
  set text [read $handle]
  close $handle
  file delete $listing
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat: no counts in the parasitics' annotation report"
  }
  set loaded 0
  set first ""
  suppress_message STA 7714
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] > 0 || [dict exists $::boundary [get_full_name $net]]} {
      incr loaded
      if {$first eq ""} {
        set first [get_full_name $net]
      }
    }
  }
  unsuppress_message STA 7714
  return [list $unannotated $loaded $first $partial]
}
lassign [parasitics_count] unannotated loaded first_loaded partial
puts "flat: parasitics $unannotated unannotated drivers, $loaded of them with a load[expr {$loaded ? ", first $first_loaded" : ""}], $partial partly annotated"
