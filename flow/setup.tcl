# Libraries and views common to every stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(PNR_RESULTS)
file mkdir $results $results/reports
set_thread_count $::env(PNR_THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# slow corner timing (the SRAMs have a typical view only)
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $nldm/$master.lib
}

proc load_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::env(PNR_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}
