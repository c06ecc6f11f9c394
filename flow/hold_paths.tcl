# Worst hold paths into the engine buffers and between clk and ctl_clk, one corner a session

set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]
open_stage $stage
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

set spef $results/hold_${stage}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

set engine_buffers [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" g_engine*]
set correlator [get_cells -hierarchical -filter "is_sequential == true" u_corr.*]
set report $results/reports/hold_paths_${stage}_$corner.rpt
set out [open $report w]
puts $out "worst hold paths of tni, $stage, corner $corner"
close $out

# registers into the engine buffers, and their read data out
report_checks -path_delay min -to $engine_buffers -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -from $engine_buffers -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -to $engine_buffers -group_path_count 1 -digits 1 >> $report
report_checks -path_delay max -from $engine_buffers -group_path_count 1 -digits 1 >> $report

# across the clk and ctl_clk boundary, both ways
report_checks -path_delay min -from [get_clocks clk] -to [get_clocks ctl_clk] -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -from [get_clocks ctl_clk] -to [get_clocks clk] -format full_clock_expanded -digits 1 >> $report

# summary lines; a pair with no path says so
proc worst {label args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return [format "%-40s no path" $label]
  }
  return [format "%-40s %7.1f ps" $label [get_property [lindex $paths 0] slack]]
}
set lines [list \
  [worst "$corner hold  correlator -> engine buffers" -path_delay min -from $correlator -to $engine_buffers] \
  [worst "$corner hold  any -> engine buffers" -path_delay min -to $engine_buffers] \
  [worst "$corner hold  engine buffers -> any" -path_delay min -from $engine_buffers] \
  [worst "$corner setup any -> engine buffers" -path_delay max -to $engine_buffers] \
  [worst "$corner setup engine buffers -> any" -path_delay max -from $engine_buffers] \
  [worst "$corner hold  clk -> ctl_clk" -path_delay min -from [get_clocks clk] -to [get_clocks ctl_clk]] \
  [worst "$corner hold  ctl_clk -> clk" -path_delay min -from [get_clocks ctl_clk] -to [get_clocks clk]] \
  [worst "$corner setup clk -> ctl_clk" -path_delay max -from [get_clocks clk] -to [get_clocks ctl_clk]] \
  [worst "$corner setup ctl_clk -> clk" -path_delay max -from [get_clocks ctl_clk] -to [get_clocks clk]]]
set out [open $report a]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
