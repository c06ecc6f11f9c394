# Register revision 2 of tni, built from spare cells on the frozen layout

set corners {ss}
source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
source $::env(ECO_NETS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_lines {}

proc note {line} {
  lappend ::report_lines $line
  puts $line
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the frozen layout"
  }
  return $inst
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Spares are dont_touch, and so are their tie nets. The marks come off for
# one connection and go back at once.
proc connect {iterm net} {
  set inst [$iterm getInst]
  set touched {}
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend touched $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $touched {
    $object setDoNotTouch 1
  }
}

# the difference must be the one this patch builds
set built_registers {u_re_in/dropped_hold_q u_re_in/dropped_event_q u_regs/dropped_q}
set changed_registers {}
foreach bit {0 1 2} {
  lappend changed_registers [lindex [lsearch -inline -all -glob $eco_changed "u_regs.rdata_q\\\[$bit\\\]*"] 0]
}
if {[lsort [dict keys $eco_added]] ne [lsort $built_registers]} {
  error "eco: revision 2 adds [dict keys $eco_added], but the patch builds $built_registers"
}
if {[lsort $eco_changed] ne [lsort $changed_registers] || [llength $eco_changed] != 3} {
  error "eco: revision 2 changes the next state of $eco_changed, but the patch changes rdata_q\[2:0\]"
}
if {[llength $eco_changed_outputs]} {
  error "eco: revision 2 changes outputs $eco_changed_outputs, which the patch does not"
}

# connections of every net before the patch
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# free spares by master, every input still on the island's low tie
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> island n]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${island}_lo")} {
      set free 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $master [list $inst $island]
  }
}

# The patch. Each cell names its master, its group (the logic it sits
# beside) and the source of each input:
#   role NAME true|complement  the nearest existing net of that function
#   cell KEY                   the output of another cell of the patch
#   d REGISTER                 the data net that a changed register had
#   tie hi|lo                  the island's tie
# Its output drives a new net, or the data pin of a changed register.
set rdata0 [lindex $changed_registers 0]
set rdata1 [lindex $changed_registers 1]
set rdata2 [lindex $changed_registers 2]
set patch [list \
  drop_n        NAND2x1 clk {A {role beat_valid true} B {role no_window true}} {net rev2_drop_n} \
  hold_d        NOR2x1  clk {A {role reset_proc true} B {cell drop_n}} {net rev2_dropped_hold_d} \
  hold          SDFHx1  clk {D {cell hold_d}} {register u_re_in/dropped_hold_q} \
  event_d       AOI22x1 clk {A1 {cell hold} A2 {cell drop_n} B1 {role reset_proc true} B2 {tie hi}} {net rev2_dropped_event_d} \
  event         SDFHx1  clk {D {cell event_d}} {register u_re_in/dropped_event_q} \
  clear_n       NAND2x1 ctl {A {role status_write true} B {role wdata_2 true}} {net rev2_clear_dropped_n} \
  clear         INVx1   ctl {A {cell clear_n}} {net rev2_clear_dropped} \
  next_n        OA22x2  ctl {A1 {cell event} A2 {tie lo} B1 {cell dropped} B2 {cell clear}} {net rev2_dropped_next_n} \
  dropped_d     NOR2x1  ctl {A {role reset_ctl true} B {cell next_n}} {net rev2_dropped_d} \
  dropped       SDFHx1  ctl {D {cell dropped_d}} {register u_regs/dropped_q} \
  status_bit    NOR2x1  ctl {A {role read_status complement} B {cell dropped}} {net rev2_status_dropped} \
  rdata2        AO22x1  ctl [list A1 [list d $rdata2] A2 {tie hi} B1 {role read_take true} B2 {cell status_bit}] [list data $rdata2] \
  rdata1        AO22x1  ctl [list A1 [list d $rdata1] A2 {tie hi} B1 {role read_take true} B2 {role read_id true}] [list data $rdata1] \
  rdata0        OA22x2  ctl [list A1 [list d $rdata0] A2 {tie lo} B1 {role read_take complement} B2 {role read_id complement}] [list data $rdata0] \
]
# A register's D takes the next value as the RTL gives it, so its QN, and
# 'cell hold' above, is the complement of the bit it holds:
#   hold_d    = !reset & drop
#   event_d   = !((!hold & !drop) | reset) = !reset & (drop | hold)
#   next_n    = !event & (!dropped | clear)
#   dropped_d = !reset & (event | (dropped & !clear))
#   rdata0    = rdata0_d & !(read_take & read_id)
#   rdata1    = rdata1_d | (read_take & read_id)
#   rdata2    = rdata2_d | (read_take & read_status & dropped)

# registers read by the patch, with QN the complement as above
foreach rtl [dict keys $eco_polarity] {
  if {[dict get $eco_polarity $rtl] ne "inverted"} {
    error "eco: $rtl has QN true, and the patch assumes it inverted"
  }
}

# group anchors: the registers the change reads and the ones it feeds
set anchors [dict create \
  clk [centroid [lmap rtl {u_re_in/in_valid_q u_re_in/active_q u_re_in/in_user_q} {find_inst [dict get $eco_registers $rtl]}]] \
  ctl [centroid [lmap name $changed_registers {find_inst $name}]]]

# nearest free spare of each master to its group
set used {}
foreach {key master group inputs output} $patch {
  set anchor [dict get $anchors $group]
  set best {}
  set best_distance 1e9
  foreach entry [dict get $spares ${master}_ASAP7_75t_R] {
    lassign $entry inst island
    if {[dict exists $used $inst]} {
      continue
    }
    set d [distance [center $inst] $anchor]
    if {$d < $best_distance} {
      set best_distance $d
      set best $entry
    }
  }
  if {$best eq {}} {
    error "eco: no free $master spare left"
  }
  dict set used [lindex $best 0] $key
  set cell($key) [lindex $best 0]
  set spare_island($key) [lindex $best 1]
  set spare_distance($key) $best_distance
}

# output nets
foreach {key master group inputs output} $patch {
  lassign $output kind name
  set inst $cell($key)
  switch $kind {
    net {
      set out($key) [odb::dbNet_create $block $name]
      connect [$inst findITerm Y] $out($key)
    }
    register {
      set out($key) [odb::dbNet_create $block rev2_[lindex [split $name /] 1]_n]
      connect [$inst findITerm QN] $out($key)
      set register_name($key) $name
    }
    data {
      set register [find_inst $name]
      set old_data($name) [[$register findITerm D] getNet]
      set out($key) [odb::dbNet_create $block rev2_[string map {. _ \[ _ \] {} $ {}} [lindex [split $name $] 0]]_d]
      connect [$inst findITerm Y] $out($key)
      connect [$register findITerm D] $out($key)
    }
  }
}

# the nearest net of a role, in the polarity asked for
proc role_net {role polarity near} {
  set best NULL
  set best_distance 1e9
  foreach candidate [dict get $::eco_roles $role] {
    lassign $candidate name sense
    set net [$::block findNet $name]
    if {$sense ne $polarity || $net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set d [distance [center [$iterm getInst]] $near]
        if {$d < $best_distance} {
          set best_distance $d
          set best $net
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no net of role $role in $polarity polarity"
  }
  return $best
}

# inputs
set input_lines {}
foreach {key master group inputs output} $patch {
  set inst $cell($key)
  foreach {pin source} $inputs {
    lassign $source kind name sense
    switch $kind {
      role {set net [role_net $name $sense [center $inst]]}
      cell {set net $out($name)}
      d {set net $old_data($name)}
      tie {set net [$block findNet spare_$spare_island($key)_$name]}
    }
    connect [$inst findITerm $pin] $net
    lappend input_lines [format "  %-11s %-3s %-36s %s" $key $pin [$net getName] [join $source " "]]
  }
}

# clock gates between a clock net and its port
proc gates_above {net} {
  if {[info exists ::gates_memo($net)]} {
    return $::gates_memo($net)
  }
  set gates {}
  if {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "eco: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gates [concat [gates_above [[$inst findITerm CLK] getNet]] [list [$inst getName]]]
    } else {
      set gates [gates_above [[$inst findITerm A] getNet]]
    }
  }
  set ::gates_memo($net) $gates
  return $gates
}
proc clock_source {net} {
  set inverters 0
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "eco: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *INV* $master]} {
      incr inverters
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  list [[lindex [$net getBTerms] 0] getName] $inverters
}
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Clock and scan. A new register goes in front of a flop of the shortest
# chains of its clock, one chain each, and takes that flop's clock leaf.
# Registers that feed each other share the leaf. Both rules came from hold
# misses at FF: 0.9 ps left on a chain neighbour 54 ps later on another leaf,
# and -11.5 ps from dropped_hold_q to dropped_event_q on two leaves. The leaf
# must sit under the same clock gates as the revision 1 register beside
# which the new one stands, so it is never a gate's own output.
set siblings {hold u_re_in/framing_hold_q event u_re_in/framing_event_q dropped u_regs/framing_q}
set leaf_groups {clk {hold event} ctl_clk {dropped}}
set order_in [open $::env(ECO_BASE_SCAN)]
set chain_clock {}
set chain_flops {}
foreach line [split [read $order_in] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
    dict set chain_clock $chain $clock
    dict set chain_flops $chain {}
  } elseif {[regexp {^(\d+) (\d+) (\S+) (\S+) (\S+) (\S+) ([01])$} $line -> chain index name clock x y inverted]} {
    dict lappend chain_flops $chain [list $name $x $y]
  }
}
close $order_in

foreach {clock members} $leaf_groups {
  set gates [gates_above [[[find_inst [dict get $eco_registers [dict get $siblings [lindex $members 0]]]] findITerm CLK] getNet]]
  foreach key $members {
    if {[gates_above [[[find_inst [dict get $eco_registers [dict get $siblings $key]]] findITerm CLK] getNet]] ne $gates} {
      error "eco: the registers beside $members are under different clock gates"
    }
  }
  set lengths {}
  dict for {chain flops} $chain_flops {
    if {[dict get $chain_clock $chain] eq $clock} {
      dict set lengths $chain [llength $flops]
    }
  }
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set chains [dict keys [dict filter $lengths value $shortest]]
  if {[llength $chains] < [llength $members]} {
    error "eco: [llength $chains] shortest chains of $clock for [llength $members] registers"
  }

  # every place in front of a flop of those chains, by the flop's leaf
  set places {}
  foreach chain $chains {
    set flops [dict get $chain_flops $chain]
    for {set k 1} {$k < [llength $flops]} {incr k} {
      set a [find_inst [lindex $flops [expr {$k - 1}] 0]]
      set b [find_inst [lindex $flops $k 0]]
      set net [[$b findITerm CLK] getNet]
      if {![is_leaf $net] || [gates_above $net] ne $gates} {
        continue
      }
      foreach key $members {
        set here [center $cell($key)]
        set cost [expr {[distance [center $a] $here] + [distance $here [center $b]] - [distance [center $a] [center $b]]}]
        dict lappend places [$net getName] [list $cost $key $chain $k]
      }
    }
  }

  # the cheapest leaf that takes every member, each in its own chain
  set best {}
  set best_total 1e9
  dict for {name entries} $places {
    set used_chains {}
    set choice {}
    set total 0.0
    foreach key $members {
      set found {}
      foreach entry [lsort -real -index 0 $entries] {
        lassign $entry cost owner chain k
        if {$owner eq $key && $chain ni $used_chains} {
          set found $entry
          break
        }
      }
      if {$found eq {}} {
        set total 1e9
        break
      }
      lappend used_chains [lindex $found 2]
      lappend choice $found
      set total [expr {$total + [lindex $found 0]}]
    }
    if {$total < $best_total} {
      set best_total $total
      set best [list $name $choice]
    }
  }
  if {$best eq {}} {
    error "eco: no clock leaf reaches [llength $members] shortest chains of $clock"
  }

  lassign $best leaf_name choice
  set leaf_net [$block findNet $leaf_name]
  foreach entry $choice {
    lassign $entry cost key chain k
    set next [find_inst [lindex [dict get $chain_flops $chain] $k 0]]
    connect [$cell($key) findITerm CLK] $leaf_net
    connect [$cell($key) findITerm SI] [[$next findITerm SI] getNet]
    connect [$cell($key) findITerm SE] [[$next findITerm SE] getNet]
    connect [$next findITerm SI] $out($key)
    lassign [$cell($key) getLocation] x y
    set entry [list [$cell($key) getName] [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
    dict set chain_flops $chain [linsert [dict get $chain_flops $chain] $k $entry]
    set scan_place($key) [list $chain $k [$next getName] $cost]
  }
}

# each new register's clock, traced from its own pin back to the port
foreach key {hold event dropped} {
  set net [[$cell($key) findITerm CLK] getNet]
  set sibling [dict get $siblings $key]
  set sibling_gates [gates_above [[[find_inst [dict get $eco_registers $sibling]] findITerm CLK] getNet]]
  lassign [clock_source $net] port inverters
  set gates [gates_above $net]
  if {$port ne "clk" || $inverters % 2 || $gates ne $sibling_gates} {
    error "eco: $key is clocked from $port through $inverters inverters and the gates {$gates},\
      where $sibling has clk and the gates {$sibling_gates}"
  }
  set leaf($key) [list $net $port $gates]
}

# the scan order, with every polarity counted again from scan_in
set order_out [open $::env(ECO_SCAN) w]
puts $order_out "# chain index instance clock x_um y_um inverted, instances as in the netlist, unescaped"
puts $order_out "# inverted: the flop's QN holds the complement of the bit shifted in at scan_in"
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set clock [dict get $chain_clock $chain]
  set flops [dict get $chain_flops $chain]
  puts $order_out "chain $chain clock $clock length [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
  set index 0
  foreach flop $flops {
    lassign $flop name x y
    puts $order_out "$chain $index $name $clock $x $y [expr {($index + 1) % 2}]"
    incr index
  }
}
close $order_out

# nets whose connections changed, and cells left without loads
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)]} {
    dict set changed $name new
  } elseif {$pins_before($name) ne [net_pins $net]} {
    set before $pins_before($name)
    set after [net_pins $net]
    set added [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
    set removed [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
    dict set changed $name "+[llength $added] -[llength $removed]"
    set pins_lost($name) [llength $removed]
  }
}
set dead {}
foreach name [array names pins_before] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match spare_* $name]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0 && [llength $pins_before($name)] > 1} {
    lappend dead $name
  }
}

# Routing holds every other wire. The held nets are made special for the
# route, so the router keeps their wires and routes around them, and exactly
# those nets are plain again before the database is written. A changed net
# that only gained pins keeps its wire, and the router adds the branches.
# One that lost a pin loses its wire, which still runs to that pin, and is
# routed afresh on the signal layers.
set specials_before [lsort [lmap net [$block getNets] {expr {[$net isSpecial] ? [$net getName] : [continue]}}]]
set held {}
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $changed $name]} {
    $net setSpecial
    lappend held $net
  } elseif {[$net getWire] eq "NULL"} {
    continue
  } elseif {[info exists pins_lost($name)] && $pins_lost($name) == 0} {
    lappend kept $name
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router must take a special net's wire as fixed. A router that reads
# only the special wires of such a net would not see the held wires, and
# the check below, with every net plain again, would then count the shorts.
set start [clock seconds]
global_route -verbose
detailed_route -output_drc $results/reports/rev2_route_drc.rpt -droute_end_iter 64 -verbose 1
set route_seconds [expr {[clock seconds] - $start}]
foreach net $held {
  $net clearSpecial
}
set specials_after [lsort [lmap net [$block getNets] {expr {[$net isSpecial] ? [$net getName] : [continue]}}]]
if {$specials_after ne $specials_before} {
  error "eco: special nets before the route {$specials_before}, after it {$specials_after}"
}

# every wire checked again, held and new together
drt::check_drc -output_file $results/reports/rev2_drc.rpt
set in [open $results/reports/rev2_drc.rpt]
set violations [regexp -all {violation type} [read $in]]
close $in

# report
note "tni register revision 2 as a metal-only ECO on [file tail $::env(ECO_BASE_ODB)]"
note ""
note "group middles (um): the registers that each group reads or feeds"
foreach {group registers} {clk "in_valid_q active_q in_user_q" ctl "rdata_q\[2:0\]"} {
  lassign [dict get $anchors $group] x y
  note [format "  %-4s (%.1f, %.1f)  %s" $group $x $y $registers]
}
note ""
note "spares used: instance, master, island, distance to its group's middle and to the cells it connects (um), role"
foreach {key master group inputs output} $patch {
  set inst $cell($key)
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[string match spare_*_lo [$net getName]] || [string match spare_*_hi [$net getName]]
        || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni {SI SE}} {
        lappend others [$other getInst]
      }
    }
  }
  note [format "  %-14s %-20s %4s %6.1f %6.1f   %s" [$inst getName] [[$inst getMaster] getName] $spare_island($key) \
    $spare_distance($key) [distance [center $inst] [centroid [lsort -unique $others]]] $key]
}
note ""
note "inputs: cell, pin, net, source"
foreach line $input_lines {
  note $line
}
note ""
note "clock leaves: register, leaf net, clock port, clock gates above it"
foreach key {hold event dropped} {
  lassign $leaf($key) net port gates
  note [format "  %-14s %-36s %-4s %s" [$cell($key) getName] [$net getName] $port [expr {[llength $gates] ? $gates : "none"}]]
}
note ""
note "scan: register, chain, index, in front of, wire added (um)"
foreach key {hold event dropped} {
  lassign $scan_place($key) chain k next cost
  note [format "  %-14s %3d %5d  %-40s %.1f" [$cell($key) getName] $chain $k [string map {\\ {}} $next] $cost]
}
note ""
note "nets changed: [dict size $changed] (new, or pins added and removed; wire kept and branches added, or routed afresh)"
foreach name [lsort [dict keys $changed]] {
  set how [expr {$name in $kept ? "wire kept" : "routed afresh"}]
  note [format "  %-40s %-7s %s" $name [dict get $changed $name] $how]
}
note ""
note "nets left without loads: [expr {[llength $dead] ? $dead : "none"}]"
note "held nets: [llength $held], changed nets: [dict size $changed], [llength $kept] of them with their wire kept;\
  routing [expr {$route_seconds}] s on $::env(PNR_THREADS) threads"
note "router violations after the route, every wire checked: $violations"
set report_file [open $results/reports/rev2.rpt w]
puts $report_file [join $report_lines \n]
close $report_file

if {$violations > 0 || [llength $dead]} {
  error "eco: $violations router violations, nets without loads: $dead"
}

write_db $results/rev2_final.odb
write_def $results/rev2_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/rev2_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/rev2_final.spef

# name map for the proofs: layout name and the RTL register it stands for
set names [open $results/rev2_register_names.txt w]
foreach key {hold event dropped} {
  puts $names "[$cell($key) getName] [dict get $eco_added $register_name($key)]"
}
close $names

# the clock leaves that gained the new registers, for the timing report
set leaves [open $results/rev2_clock_leaves.txt w]
foreach key {hold event dropped} {
  puts $leaves [[lindex $leaf($key) 0] getName]
}
close $leaves

