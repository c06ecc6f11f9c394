# Libraries and views of the engine's flow

set engine_dir [file dirname [file normalize [info script]]]
source $engine_dir/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ENGINE_RESULTS)
file mkdir $results $results/reports
set_thread_count $::env(PNR_THREADS)

# A session times the corners it names, SS alone by default. Views and the
# clock report take one corner a session.
if {![info exists corners]} {
  set corners ss
}
define_corners {*}$corners

# technology, cells and the two-port buffer
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set buffer_master fakeregfile_128x64
read_lef $platform/lef/$buffer_master.lef

# cells of every Vt at each corner; the buffer has one typical view for all
set nldm $platform/lib/NLDM
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
    }
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $nldm/$buffer_master.lib
}

# Clock wires are estimated as M5, where the platform's figure for them is
# nearly three times M5's resistance.
proc open_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::env(ENGINE_SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::min_clock_route_layer-$::max_route_layer
  set_dont_use $::dont_use_cells
}
