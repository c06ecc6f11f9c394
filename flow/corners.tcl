# Views at the slow and fast corners, for the stages from the clock tree on

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(PNR_RESULTS)
file mkdir $results $results/reports
set_thread_count $::env(PNR_THREADS)

# A session times one corner or both. The clock report takes one at a time,
# because with both loaded a generated clock mixes their latencies.
set clock_trunk_layers M6-M7

if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# cells of every Vt at each corner; the SRAMs have one typical view for both
set nldm $platform/lib/NLDM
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
}

# Clock wires below the trunk are estimated as M5, where the platform's
# figure for them is nearly three times M5's resistance. The trunk and the
# upper levels of the tree route on M6 and M7, and the estimates price them
# there, so every session sets the layers before it times anything.
proc open_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::env(PNR_SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::clock_trunk_layers
  set_dont_use $::dont_use_cells
}
