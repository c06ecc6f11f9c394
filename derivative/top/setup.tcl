# Libraries and views of tni6 common to the stages before the clock tree

set top_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $top_dir]] flow]
source $top_dir/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(PNR_RESULTS)
file mkdir $results $results/reports
set_thread_count $::env(PNR_THREADS)

# technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# the hardened engine's abstract
read_lef $::env(ENGINE_LEF)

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

# The engine's timing view comes with its layout. Until it exists, paths
# into and out of the engines are not timed, and every report says so.
set engine_timed 0
if {[info exists ::env(ENGINE_LIB_SS)] && [file exists $::env(ENGINE_LIB_SS)]} {
  read_liberty $::env(ENGINE_LIB_SS)
  set engine_timed 1
}
puts "engine timing view: [expr {$engine_timed ? $::env(ENGINE_LIB_SS) : {none, engine pins untimed}}]"

# The router's own settings, which the tools' folder keeps and make names,
# are given after each database is read.
proc tool_settings {} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
  }
}

proc load_stage {name} {
  read_db $::results/$name.odb
  tool_settings
  read_sdc $::env(PNR_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}
