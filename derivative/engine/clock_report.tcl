# Clock insertion of the solver engine from its clk pin, one corner a run

set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
if {$corner ni {ss ff}} {
  error "clock report: corner must be ss or ff, not '$corner'"
}
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
read_db $results/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Times count from the clk pin, so the constraints are read without the
# driving cell that the flow puts on every input.
set ::engine_views 1
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)

# parasitics: extracted once routed, else estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $results/clock_${stage}_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# aims at SS (ps) and the buffers' internal clock delay
set aimed_insertion 135.0
set aimed_lead 90.0
set internal_delay 70.0

# A pin's clock arrival is taken midway between its early and late arrival,
# so the derates do not count as skew.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# registers and the buffers' clock pins
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} {
    continue
  }
  lappend registers [arrival $pin]
}
if {[llength $registers] == 0} {
  error "clock report: no registers on clk"
}
set buffers {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match *clk [get_property $pin lib_pin_name]]} {
      dict set buffers [get_full_name $pin] [arrival $pin]
    }
  }
}
if {[dict size $buffers] != 4} {
  error "clock report: [dict size $buffers] buffer clock pins, not 4"
}

set report [open $results/reports/clock_${stage}_$corner.rpt w]
proc figure {key value {note ""}} {
  set line [string trimright [format "%-44s %8.1f ps  %s" $key $value $note]]
  puts $line
  puts $::report $line
}
puts $report "clock insertion of tni_engine from its clk pin, $stage, corner $corner, ps midway between early and late"
set register_mean [mean $registers]
figure engine-clock-$corner-registers-mean $register_mean [expr {$corner eq "ss" ? "aim $aimed_insertion or more" : ""}]
figure engine-clock-$corner-registers-min [tcl::mathfunc::min {*}$registers]
figure engine-clock-$corner-registers-max [tcl::mathfunc::max {*}$registers]
figure engine-clock-$corner-registers-skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
dict for {pin time} $buffers {
  regexp {u_(\w+)_rf.*/(\w+)$} $pin -> name clock
  figure engine-clock-$corner-$name-$clock $time
  figure engine-clock-$corner-$name-$clock-lead [expr {$register_mean - $time}] [expr {$corner eq "ss" ? "aim $aimed_lead" : ""}]
  figure engine-clock-$corner-$name-$clock-offset [expr {$time + $internal_delay - $register_mean}] "with the ${internal_delay} ps model"
}
set all [concat $registers [lmap time [dict values $buffers] {expr {$time + $internal_delay}}]]
figure engine-clock-$corner-insertion [tcl::mathfunc::max {*}$all] "registers and buffers with their model"
figure engine-clock-$corner-skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] "registers and buffers with their model"
close $report
