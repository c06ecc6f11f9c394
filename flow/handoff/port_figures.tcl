# Port-to-register timing of a few ports on each interface, from the flat
# layout or from the Liberty model in a small top, at one corner

set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7
set probes {
  s_axis_re_tdata[0] s_axis_re_tdata[63] s_axis_re_tvalid s_axis_re_tlast s_axis_re_tready
  m_axis_res_tdata[0] m_axis_res_tdata[63] m_axis_res_tvalid m_axis_res_tlast m_axis_res_tready
  s_axil_awaddr[2] s_axil_wdata[0] s_axil_wvalid s_axil_rready s_axil_rdata[0] s_axil_rvalid s_axil_bvalid
  ctl_phase
  scan_in[0] scan_in[15] scan_out[0] scan_out[15]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The cells' libraries come first, since the first sets the units (ps, fF).
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/NLDM/$master.lib
}

# The flat view takes the model's own constraints. The model's port checks
# carry no clock uncertainty, which the top adds itself, so it is set to 0
# on both sides.
if {$view eq "flat"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design tni
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_MODEL_SDC)
} else {
  read_lef $::env(HANDOFF_LEF)
  read_liberty $::env(HANDOFF_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design tni_top

  # The top's own constraints: the block's load and its derates on every
  # cell, the block included. The model's clock-to-output arcs are nominal,
  # and its port checks carry the derates already.
  set handle [open $::env(HANDOFF_MODEL_SDC)]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_load\s+([\d.]+)\s+\[all_outputs\]$} $text -> load]} {
    error "port figures: no output load in $::env(HANDOFF_MODEL_SDC)"
  }
  set derates [regexp -all -inline -line {^set_timing_derate -(?:early|late) [\d.]+ -(?:cell|net)_delay$} $text]
  if {[llength $derates] != 4} {
    error "port figures: [llength $derates] global derates in $::env(HANDOFF_MODEL_SDC), not 4"
  }
  foreach line $derates {
    eval $line
  }

  # Clocks are propagated, as after the top's tree. With an ideal clock the
  # timer takes the model's own tree delay out of every check.
  create_clock -name clk -period 952 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock clk [all_outputs]
  set_load $load [all_outputs]
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# one report a port and side, gathered into one file
set figures $::env(HANDOFF_FIGURES)
set out [open $figures w]
foreach name $probes {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    error "port figures: no port $name"
  }
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    report_checks $direction $port -path_delay $side -format full_clock_expanded -digits 3 > $figures.part
    set handle [open $figures.part]
    puts $out "### $name $side"
    puts $out [read $handle]
    close $handle
  }
}
close $out
file delete $figures.part
