# Synthesis of the tni block and of the hardened solver engine. Words:
# key=value (top, engines, files, libs, macro_libs, lefs, sdc, out, threads,
# and blackbox for a module that stays an instance).

foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set option($key) $value
}

set out $option(out)
file mkdir $out
set_thread_count $option(threads)

# libraries: standard cells first, since the first sets ps and fF
foreach lib $option(libs) {
  read_liberty $lib
}
foreach lib $option(macro_libs) {
  read_liberty $lib
}
read_lef $option(lefs)

# Scan insertion swaps DFFHQN for SDFH later, so only flops that have a scan
# twin may be used. Latches, falling-edge flops and the weak xp cells are
# barred too.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*
}

# design; a hardened engine stays a black box at the top
set read_options [list -top $option(top)]
if {[info exists option(engines)] && $option(engines) ne ""} {
  lappend read_options -parameter ENGINES=$option(engines)
}
if {[info exists option(blackbox)] && $option(blackbox) ne ""} {
  foreach module $option(blackbox) {
    lappend read_options -blackbox $module
  }
}
read_rtl {*}$read_options $option(files)

# Every RTL register stays under its own name, and none is swapped for its
# complement, so the later checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one level per unit, so that every cell carries its unit's path
if {$option(top) eq "tni_engine"} {
  set kept_units {tni_engine_seq tni_engine_mac tni_engine_rsqrt}
  set units {u_seq u_mac u_rsqrt}
} else {
  set kept_units {
    tni_clk_rst tni_regs tni_re_in tni_pilot tni_corr tni_engine tni_accum
    tni_rank tni_res_out
  }
  set units {
    u_re_in u_pilot u_corr g_engine u_accum u_rank u_res_out u_regs u_clk_rst
  }
}
if {[info exists option(blackbox)]} {
  set kept_units [lmap unit $kept_units {expr {$unit in $option(blackbox) ? [continue] : $unit}}]
}
set_keep_hierarchy $kept_units

read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the mean clock arrival at the registers, but the
# tool would add its own tree depth to every input. A zero network latency
# puts the ports and the registers on the same edge.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

write_netlist -flat -paths $out/$option(top).v
write_register_record -flat $out/registers.tsv

# cells per unit, by the instance path in the flat netlist
set netlist [open $out/$option(top).v r]
set counts [dict create]
set total 0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+(\\?\S+)\s*\($} $line -> cell name]} {
    continue
  }
  set name [string trimleft $name \\]
  set unit top
  if {[regexp {^g_engine\[(\d+)\]\.} $name -> index]} {
    set unit "g_engine\[$index\]"
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> prefix] && $prefix in $units} {
    set unit $prefix
  }
  dict incr counts $unit
  incr total
}
close $netlist

set report [open $out/unit_cells.txt w]
puts $report [format "%-14s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-14s %8d" $unit [dict get $counts $unit]]
}
puts $report [format "%-14s %8d" total $total]
close $report
