# Views of tni6 at the slow and fast corners, for the stages from the clock
# tree on

set top_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $top_dir]] flow]
source $top_dir/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(PNR_RESULTS)
file mkdir $results $results/reports
set_thread_count $::env(PNR_THREADS)

# A session times one corner or both, as in the flat flow.
set clock_trunk_layers M6-M7

if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners

# technology, cells, SRAMs and the engine's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_lef $::env(ENGINE_LEF)

# cells of every Vt at each corner; the SRAMs have one typical view for
# both, the engine a view of its own at each corner
set nldm $platform/lib/NLDM
set engine_timed 1
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
    }
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $nldm/$master.lib
  }
  set view ENGINE_LIB_$tag
  if {[info exists ::env($view)] && [file exists $::env($view)]} {
    read_liberty -corner $corner $::env($view)
  } else {
    set engine_timed 0
  }
}
puts "engine timing views: [expr {$engine_timed ? {read} : {missing at some corner, engine pins untimed}}]"

# The router's own settings, which the tools' folder keeps and make names,
# are given after each database is read.
proc tool_settings {} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
  }
}

# Clock wires below the trunk are estimated as M5, and the trunk and the
# upper levels of the tree route on M6 and M7, as in the flat flow.
proc open_stage {name} {
  read_db $::results/$name.odb
  tool_settings
  read_sdc $::env(PNR_SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::clock_trunk_layers
  set_dont_use $::dont_use_cells
}
