# Functional ECO on the routed top

set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]
set stage [file rootname [file tail $::env(OUT_DB)]]
set spef [file rootname $::env(OUT_DB)].spef
set report [open [file join $::env(REPORTS) ${stage}.rpt] w]

proc note {line} {
  puts $::report "eco: $::env(LEVEL) $line"
  puts "eco: $::env(LEVEL) $line"
}

# Extract the layout and load the parasitics at both corners
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# Pins of every signal net with their cells, masters and places, to find the nets that changed
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net of a reference from the edits: a new net, an existing cell's pin or a port
proc eco_net {reference} {
  global block
  set kind [lindex $reference 0]
  switch -- $kind {
    new {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $reference 1]"
      }
      return [$bterm getNet]
    }
    register - macro {
      lassign $reference kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# Edits that the cone copy writes
set added {}
set new_flops {}
set flop_clocks [dict create]
set changed_registers {}
set old_inputs {}

proc eco_cell {name master} {
  global block db added
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  odb::dbInst_create $block $cell $name
  lappend added $name
}

proc eco_connect {name pin reference} {
  global block
  [[$block findInst $name] findITerm $pin] connect [eco_net $reference]
}

proc eco_register {name d_reference} {
  global block old_inputs changed_registers
  lappend changed_registers $name
  set iterm [[$block findInst $name] findITerm D]
  lappend old_inputs [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $d_reference]
}

# A new register becomes the scan flop of its drive and threshold, as the scan swap makes every other
proc eco_new_register {name master clock d_reference args} {
  global block db added new_flops flop_clocks
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    error "eco: new register $name is a $master, which has no scan flop"
  }
  # Escape the brackets as the database does for every register, since they are part of the name
  set name [string map {[ \\[ ] \\]} $name]
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  [$flop findITerm D] connect [eco_net $d_reference]
  foreach {pin reference} $args {
    [$flop findITerm $pin] connect [eco_net $reference]
  }
  lappend added $name
  lappend new_flops $flop
  lappend changed_registers $name
  dict set flop_clocks $name $clock
}

# Note the start
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
extract $spef
set setup_start [slack max]
set hold_start [slack min]
note [format "start: setup %.1f ps, hold %.1f ps" $setup_start $hold_start]

# Note the register ends with little setup slack, to hold them at what they had
set near_margin_ps 10.0
set near_ends [dict create]
foreach pin [get_pins -hierarchical */D] {
  set value [get_property $pin slack_max]
  if {[string is double -strict $value] && $value < $near_margin_ps && $value > -1e6} {
    dict set near_ends [get_full_name $pin] $value
  }
}
note "start: [dict size $near_ends] register ends under $near_margin_ps ps of setup slack"

remove_fillers
set pins_before [net_pins $block]
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

# Copy the cones
source $::env(EDITS)
note "cones: [llength $added] cells added, [llength $new_flops] of them registers"

# Sweep the gates that drove only the replaced inputs
set removed {}
set sweep {}
foreach net $old_inputs {
  lappend sweep [$net getName]
}
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sweep [[$iterm getNet] getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
note "sweep: [llength $removed] cells removed"
foreach name $removed {
  puts $report "eco: removed $name [dict get $start_masters $name]"
}

# Place each new cell at the mean of the drivers of its inputs and the loads of its outputs, a few
# passes so that cells joined only to new cells follow them. The other loads of an input net are left
# out, since they may lie far away on a net that only passes by.
proc connected_places {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set peers [list [net_driver $net]]
    } else {
      set peers [net_loads $net]
    }
    foreach other $peers {
      if {$other eq ""} {
        continue
      }
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list $xs $ys]
}

proc place_at_neighbours {} {
  global block added
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach name $added {
      set inst [$block findInst $name]
      lassign [connected_places $inst] xs ys
      if {[llength $xs]} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach name $added {
    if {[[$block findInst $name] getPlacementStatus] in {NONE UNPLACED}} {
      error "eco: $name has no placed neighbour"
    }
  }
}
place_at_neighbours

# Take each input of a new cell from the nearest buffered copy of its start net, so that a long
# branch does not load a start net that lies on a critical path, such as the core reset
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $copies [$output getNet]] < 0} {
          lappend copies [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $copies
}

proc source_place {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

set retapped 0
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $pins_before [$net getName]]} {
      continue
    }
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net] {
      set place [source_place $copy]
      if {$place eq ""} {
        continue
      }
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
note "taps: $retapped inputs of new cells moved onto nearer buffered copies of their nets"

# Give a port that fed nothing before the change an input buffer of its own, as every other input has
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [dict get $pins_before [$net getName]]] != 1} {
    continue
  }
  set loads [net_loads $net]
  if {![llength $loads]} {
    continue
  }
  set name "eco_polarity_input_[llength $added]"
  eco_cell $name BUFx2_ASAP7_75t_R
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [[$block findInst $name] findITerm A] connect $net
  [[$block findInst $name] findITerm Y] connect $buffered
  note "taps: [$bterm getName] buffered by $name for [llength $loads] new loads"
}
place_at_neighbours

# Legalize the new cells with every start cell held in place
proc place_new {} {
  global block start_masters
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new

# Clock each new flop from the nearest leaf of the tree, and put it into the scan chain of the
# nearest scan flop, just ahead of it. Chains invert at every flop, so the chain file is traced again
# from the database afterwards.
proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Follow a clock net back through buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Take the nearest leaf whose flops all keep some setup slack, launching and capturing, since a new
# sink moves the arrival at every flop of its leaf a little, and the worst flat path of the block
# has less than 2 ps to spare
set leaf_margin_ps 20.0
proc by_distance {flop a b} {
  return [expr {[manhattan $flop [$a getInst]] - [manhattan $flop [$b getInst]]}]
}

proc leaf_margin {leaf} {
  set worst 1e9
  foreach iterm [[$leaf getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach pin {D QN} {
      if {[$inst findITerm $pin] eq "NULL"} {
        continue
      }
      set value [get_property [get_pins "[$inst getName]/$pin"] slack_max]
      if {$value ne "" && $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# Leaves and scan flops of each clock
set leaves [dict create]
set scan_flops [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match clknet_leaf_* [[$iterm getNet] getName]]} {
      dict lappend leaves [clock_port [$iterm getNet]] $iterm
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    dict lappend scan_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
set stitched [dict create]
foreach flop $new_flops {
  set clock [dict get $flop_clocks [$flop getName]]
  if {![dict exists $leaves $clock] || ![dict exists $scan_flops $clock]} {
    error "eco: no clock tree leaf or scan flop of $clock for [$flop getName]"
  }
  set best ""
  foreach leaf [lsort -command [list by_distance $flop] [dict get $leaves $clock]] {
    set margin [leaf_margin $leaf]
    if {$margin >= $leaf_margin_ps} {
      set best $leaf
      break
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $clock clocks only flops with $leaf_margin_ps ps of setup slack"
  }
  [$flop findITerm CLK] connect [$best getNet]
  note [format "clock: %s on %s of %s, %.1f um from its buffer, its flops' least setup slack %.1f ps" \
    [$flop getName] [[$best getNet] getName] $clock [expr {[manhattan $flop [$best getInst]] / 1000.0}] $margin]

  set next ""
  foreach other [dict get $scan_flops $clock] {
    set distance [manhattan $flop $other]
    if {$next eq "" || $distance < $next_distance} {
      set next $other
      set next_distance $distance
    }
  }
  set scan_input [[$next findITerm SI] getNet]
  [$flop findITerm SI] connect $scan_input
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  note "scan: [$flop getName] stitched ahead of [$next getName], [expr {$next_distance / 1000.0}] um away"
  dict incr stitched $clock
}

# Write the chain file with the new lengths of the chains of each clock
set chains_in [open $::env(START_CHAINS)]
set chains_out [open [file rootname $::env(OUT_DB)].chains w]
while {[gets $chains_in line] >= 0} {
  if {[regexp {^chain (\d+) own (\S+) (\d+)$} $line -> chain clock length] && [dict exists $stitched $clock]} {
    set line "chain $chain own $clock [expr {$length + [dict get $stitched $clock]}]"
    dict unset stitched $clock
    note "scan: chain $chain on $clock now holds [lindex $line end] flops"
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
if {[dict size $stitched]} {
  error "eco: no own chain of [dict keys $stitched] in $::env(START_CHAINS)"
}

# Drop the wires of every net whose pins changed, and route those nets again
proc route_changes {} {
  global block pins_before
  set pins_after [net_pins $block]
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_after $name]} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      lappend touched $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts $::report "eco: routed again: [lsort $touched]"
  global_route -end_incremental
  lassign [split $::env(ROUTING_LAYERS) -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc [file join $::env(REPORTS) [file rootname [file tail $::env(OUT_DB)]]_drc.rpt]
  return $touched
}

set rerouted [route_changes]
note "route: [llength $rerouted] nets routed again"

# Fill, extract and time the changed layout
filler_placement $::env(FILL_CELLS)
global_connect
extract $spef
set setup_routed [slack max]
set hold_routed [slack min]
note [format "routed: setup %.1f ps, hold %.1f ps" $setup_routed $hold_routed]

# Worst slack at the changed registers, in ps
proc register_slack {kind} {
  global changed_registers
  set worst ""
  foreach name $changed_registers {
    set value [get_property [get_pins "$name/D"] slack_$kind]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
note [format "routed: changed registers' setup %.1f ps, hold %.1f ps" [register_slack max] [register_slack min]]

# Repair with new cells only: every start cell is untouchable, and so is every start net that the
# change left as it was, so the misses that the start already had stay as they were. A start net that
# gained loads of the copied cones may be buffered, since the gates and repair buffers that served
# the replaced cones on such a net were swept.
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
set pins_now [net_pins $block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict exists $pins_now $name] && [dict get $pins_before $name] eq [dict get $pins_now $name]
      && [$net getSigType] ni {POWER GROUND}} {
    set_dont_touch [get_nets -quiet $name]
  }
}
remove_fillers
set pins_before [net_pins $block]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
place_new
set repaired [route_changes]
note "repair: [llength $repaired] nets routed again"
lappend rerouted {*}$repaired
filler_placement $::env(FILL_CELLS)
global_connect
extract $spef
# Give back what the change took from a near-critical register end: wires of the change that pass by
# can load its clock and its path by a few tenths of a picosecond. The launching flop of such a path
# takes the next faster threshold of the same footprint, which needs no new place and no new route.
set swapped {}
dict for {end start_value} $near_ends {
  set value [get_property [get_pins $end] slack_max]
  if {$value >= $start_value - 0.05} {
    continue
  }
  set path [lindex [find_timing_paths -to [get_pins $end] -path_delay max] 0]
  set launch [get_property [get_property $path startpoint] full_name]
  set inst [$block findInst [file dirname $launch]]
  if {$inst eq "NULL" || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> cell flavor]} {
    note [format "near end: %s %.2f ps from %.2f ps, launched by %s, which has no faster threshold" $end $value $start_value $launch]
    continue
  }
  set faster [dict get {R L L SL} $flavor]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$faster]
  lappend swapped [$inst getName]
  note [format "near end: %s %.2f ps from %.2f ps, launching %s swapped to %s" $end $value $start_value [$inst getName] ${cell}_ASAP7_75t_$faster]
}
if {[llength $swapped]} {
  extract $spef
  dict for {end start_value} $near_ends {
    set value [get_property [get_pins $end] slack_max]
    if {$value < $start_value - 0.05} {
      note [format "near end: %s still %.2f ps against %.2f ps at the start" $end $value $start_value]
    }
  }
}

source $::env(PNR_HOOKS)
check_routed_wiring

# Count the changes against the start
set count_added 0
set count_resized 0
set count_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    incr count_added
  } else {
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      incr count_resized
    }
    if {[dict get $start_places $name] ne [$inst getLocation]} {
      incr count_moved
    }
  }
}
set setup_end [slack max]
set hold_end [slack min]
note [format "end: changed registers' setup %.1f ps, hold %.1f ps" [register_slack max] [register_slack min]]
note [format "end: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
  $count_added [llength $removed] $count_resized $count_moved [llength [lsort -unique $rerouted]]]
note [format "end: setup %.1f ps, hold %.1f ps (start %.1f ps, %.1f ps)" $setup_end $hold_end $setup_start $hold_start]
close $report
if {$setup_end < min($setup_start, 0.0) - 0.05 || $hold_end < min($hold_start, 0.0) - 0.05} {
  write_db [file rootname $::env(OUT_DB)]_failed.odb
  error "eco: $::env(LEVEL) setup or hold is worse than at the start"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
file copy -force $::env(OUT_DEF) [file join [file dirname $::env(OUT_DEF)] 6_final.def]
source flow/report_timing.tcl
source flow/report_clock.tcl
write_verilog [file rootname $::env(OUT_DB)].v
