# Routed clock offsets of a trial balance of tni6: each branch's and each
# SRAM or engine clock pin's arrival on the trial's routed and extracted
# layout, less the placement's estimate of the same netlist (ps, midway at SS)

set corners ss
source [file join [file dirname [info script]] corners.tcl]
open_stage 5_droute
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

set block [ord::get_db_block]
proc midway {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# registers below a branch's driver, through the tree's buffers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# the branches and the macro clock pins, by name
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match clk_branch_* [$inst getName]]} {
    dict set points [$inst getName] [list branch [sinks [[$inst findITerm Y] getNet]]]
  } elseif {[string match ICG* [$master getName]]} {
    dict set points [$inst getName] [list branch [sinks [[$inst findITerm GCLK] getNet]]]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] ne "NULL" && ([$mterm getSigType] eq "CLOCK"
          || ([$master getName] eq $engine_master && [$mterm getName] eq $clock_port))} {
        dict set points [$inst getName] [list pin [list $iterm]]
      }
    }
  }
}
proc measure {} {
  set values {}
  dict for {name point} $::points {
    lassign $point kind iterms
    set total 0.0
    foreach iterm $iterms {
      set total [expr {$total + [midway [sta_pin $iterm]]}]
    }
    dict set values $name [expr {$total / max(1, [llength $iterms])}]
  }
  return $values
}

estimate_parasitics -placement
set estimated [measure]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $results/5_droute_offsets.spef
write_spef $spef
read_spef $spef
file delete $spef
set routed [measure]

set out [open $::env(OFFSETS_OUT) w]
puts $out "# routed less estimated clock arrival (ps, midway at SS) on the trial balance, from [file normalize $results]"
dict for {name value} $routed {
  set offset [expr {$value - [dict get $estimated $name]}]
  puts $out [format "dict set offsets %s %.1f" [list $name] $offset]
  puts [format "offset %-50s %7.1f estimated %7.1f routed" $name [dict get $estimated $name] $value]
}
close $out
