# Setup, hold and limits of one layout in one mode at one corner

set corner $::env(ECO_TIMING_CORNER)
set corners [list $corner]
source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]
read_db $::env(ECO_TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl
read_spef $::env(ECO_TIMING_SPEF)

set mode [file rootname [file tail $::env(PNR_SDC)]]
set label $::env(ECO_TIMING_LABEL)

proc failing {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
}

# The worst path through the patch's own nets, where there are any.
proc through_patch {delay} {
  set nets [get_nets -quiet rev2_*]
  if {[llength $nets] == 0} {
    return "-"
  }
  set paths [find_timing_paths -path_delay $delay -through $nets -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# The scan enable is held constant in both modes, which hides its nets from
# the limits. Sign-off checks their slew all the same, and the patch loads
# them, so the limits are counted with the enable free.
set case [expr {$mode eq "shift" ? 1 : 0}]
unset_case_analysis [get_ports scan_en]
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set_case_analysis $case [get_ports scan_en]

set line [format "%-6s %-5s %-2s  setup %7.1f %9.1f %5d  hold %7.1f %9.1f %5d  patch %7s %7s  limits %d %d %d" \
  $label $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [failing max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [failing min] \
  [through_patch max] [through_patch min] \
  {*}$limits]

# The clock leaves that took the new registers: latency at their sinks, as
# the clock report takes it, and the worst slack into those sinks.
proc worst {delay pins} {
  set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
  expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}
}
set leaf_lines {}
if {[info exists ::env(ECO_CLOCK_LEAVES)]} {
  set in [open $::env(ECO_CLOCK_LEAVES)]
  set leaves [lsort -unique [split [string trim [read $in]] \n]]
  close $in
  foreach name $leaves {
    set arrivals {}
    set data {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      lappend data {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == D || lib_pin_name == SI"]
    }
    lappend leaf_lines [format "leaf   %-6s %-5s %-2s  %-36s %3d sinks  latency %6.1f to %6.1f  setup %7s  hold %6s" \
      $label $mode $corner $name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [worst max $data] [worst min $data]]
  }
}

puts $line
puts [join $leaf_lines \n]
set out [open $::env(ECO_TIMING_OUT) w]
puts $out [join [concat [list $line] $leaf_lines] \n]
close $out

set paths $::env(ECO_TIMING_OUT).paths
set nets [get_nets -quiet rev2_*]
if {[llength $nets]} {
  report_checks -path_delay max -through $nets -group_path_count 2 -digits 1 > $paths
  report_checks -path_delay min -through $nets -group_path_count 2 -digits 1 >> $paths
}
