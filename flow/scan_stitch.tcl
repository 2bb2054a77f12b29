# Scan chain stitching

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]

# Net helpers
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_port {net direction} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $direction} {
      return $bterm
    }
  }
  return ""
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      break
    }
    set port [net_port $net INPUT]
    if {$port ne ""} {
      return [$port getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan stitch: no clock port found behind [[$iterm getInst] getName]"
}

# Remove buffers, inverters and tie cells that drive nothing any more, back towards their source
set pruned 0
proc prune {net} {
  global pruned
  while {$net ne "NULL" && $net ne ""} {
    if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs [input_pins $inst]
    set upstream [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : ""}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr pruned
    set net $upstream
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops by nearest neighbour from a start point, with the flops binned in a grid so that each
# step looks at the few bins around the current point only
proc nearest_order {flops start} {
  set count [llength $flops]
  if {!$count} {
    return {}
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre [$flop getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]
  set bin [expr {max(1, int(sqrt(double($span_x) * $span_y / $count) * 2))}]
  set columns [expr {$span_x / $bin + 1}]
  set rows [expr {$span_y / $bin + 1}]
  array set bins {}
  for {set i 0} {$i < $count} {incr i} {
    lappend bins([expr {([lindex $xs $i] - $x0) / $bin}],[expr {([lindex $ys $i] - $y0) / $bin}]) $i
  }

  lassign $start x y
  set order {}
  set length 0
  set longest 0
  for {set step 0} {$step < $count} {incr step} {
    set column [expr {min(max(($x - $x0) / $bin, 0), $columns - 1)}]
    set row [expr {min(max(($y - $y0) / $bin, 0), $rows - 1)}]
    set best -1
    set best_distance 0
    for {set ring 0} {$ring < max($columns, $rows)} {incr ring} {
      if {$best >= 0 && $best_distance < ($ring - 1) * $bin} {
        break
      }
      for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
        if {$c < 0 || $c >= $columns} {
          continue
        }
        set edge [expr {abs($c - $column) == $ring}]
        for {set r [expr {$row - $ring}]} {$r <= $row + $ring} {incr r} {
          if {!$edge && abs($r - $row) != $ring} {
            continue
          }
          if {![info exists bins($c,$r)]} {
            continue
          }
          foreach i $bins($c,$r) {
            set distance [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
              set best $i
              set best_distance $distance
              set best_bin $c,$r
            }
          }
        }
      }
    }
    set members $bins($best_bin)
    set bins($best_bin) [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    lappend order [lindex $flops $best]
    set length [expr {$length + $best_distance}]
    set longest [expr {max($longest, $best_distance)}]
    set x [lindex $xs $best]
    set y [lindex $ys $best]
  }
  return [list $order $length $longest $x $y]
}

# Drive an output port from a net through the port's own buffer, which synthesis left on the
# constant that the RTL ties the port to. A port whose net serves other loads too gets a net and a
# buffer of its own.
proc drive_output {bterm net} {
  global block db
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver ne "" && ![llength [net_loads $port_net]] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [lindex [input_pins [$driver getInst]] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    prune $old
    return
  }
  $bterm disconnect
  prune $port_net
  set port_net [odb::dbNet_create $block [regsub -all {\W} [$bterm getName] _]scan]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] [$port_net getName]_buffer]
  lassign [centre [$bterm getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Find the scan ports
set scan_ins {}
set scan_outs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_ins $index $bterm
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_outs $index $bterm
  }
}
if {[dict size $scan_ins] != [dict size $scan_outs] || ![dict size $scan_ins]} {
  error "scan stitch: [dict size $scan_ins] scan inputs against [dict size $scan_outs] scan outputs"
}

# Close the partition chains. A scan port that feeds a partition's scan input leaves by the
# partition's scan output of the same index, straight to the block's scan output of the port's index.
set partition_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner]} {
      lappend partition_pins $inst $inner $iterm
    }
  }
}
set chains {}
set free [lsort -integer [dict keys $scan_ins]]
foreach {inst inner iterm} $partition_pins {
  set net [$iterm getNet]
  set port ""
  for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne ""} {incr depth} {
    set port [net_port $net INPUT]
    if {$port ne ""} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inputs [input_pins [$driver getInst]]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$port eq ""} {
    error "scan stitch: [$inst getName]/scan_in\[$inner\] is fed by no scan input port"
  }
  regexp {\[(\d+)\]$} [$port getName] -> index
  set partition_out [$inst findITerm "scan_out\[$inner\]"]
  set net [$partition_out getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block [$inst getName]_scan_out_$inner]
    $partition_out connect $net
  }
  if {[llength [net_loads $net]]} {
    error "scan stitch: [$inst getName]/scan_out\[$inner\] already has loads"
  }
  drive_output [dict get $scan_outs $index] $net
  set free [lsearch -all -inline -not -exact $free $index]
  dict set chains $index [list partition [$inst getName] $inner]
}

# Group the own scan flops by the clock port behind them
set groups {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend groups [clock_root [$inst findITerm CLK]] $inst
  }
}
set counts [lmap {clock flops} $groups { list $clock [llength $flops] }]
puts "scan stitch: [dict size $chains] partition chains, own scan flops by clock: [join $counts {, }]"

# Assign the free scan ports to the clocks in this order. The register port clock gets a chain of
# its own, because the two shift clocks are asynchronous and a lockup latch would not make a chain
# through both safe. A single clock has its flops split by location over all free ports.
set clock_order {clk reg_clk}
foreach clock [dict keys $groups] {
  if {$clock ni $clock_order} {
    error "scan stitch: scan flops on clock port $clock, which has no chain"
  }
}
set own {}
if {[dict size $groups] == 1 && [llength $free] > 1} {
  set clock [lindex [dict keys $groups] 0]
  set flops {}
  foreach flop [dict get $groups $clock] {
    lappend flops [list [lindex [centre [$flop getBBox]] 0] $flop]
  }
  set flops [lsort -integer -index 0 $flops]
  set size [llength $flops]
  set slices [llength $free]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $size / $slices}]
    set last [expr {($slice + 1) * $size / $slices - 1}]
    lappend own [lindex $free $slice] $clock [lmap entry [lrange $flops $first $last] { lindex $entry 1 }]
  }
} else {
  set used {}
  foreach clock $clock_order {
    if {[dict exists $groups $clock]} {
      lappend used $clock
    }
  }
  if {[llength $used] != [llength $free]} {
    error "scan stitch: [llength $used] clocks with scan flops for [llength $free] free scan ports"
  }
  foreach clock $used index $free {
    lappend own $index $clock [dict get $groups $clock]
  }
}

# Stitch each own chain from its scan input to its scan output, in nearest neighbour order
foreach {index clock flops} $own {
  set scan_in [dict get $scan_ins $index]
  lassign [nearest_order $flops [centre [$scan_in getBBox]]] order length longest x y
  set net [$scan_in getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block [regsub -all {\W} [$scan_in getName] _]scan]
    $scan_in connect $net
  }
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $net
    if {$old ne $net} {
      prune $old
    }
    set net [[$flop findITerm QN] getNet]
  }
  set scan_out [dict get $scan_outs $index]
  lassign [centre [$scan_out getBBox]] out_x out_y
  set length [expr {$length + abs($out_x - $x) + abs($out_y - $y)}]
  drive_output $scan_out $net
  dict set chains $index [list own $clock [lmap flop $order { $flop getName }] $length $longest]
}

# Write the chain record for the simulation, and a scan DEF
set stem [file rootname $::env(OUT_DB)]
set report [open $stem.chains w]
set scandef [open $stem.scandef w]
puts $scandef "VERSION 5.8 ;\nDESIGN [$block getName] ;\nSCANCHAINS [dict size $chains] ;"
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  if {[lindex $chain 0] eq "partition"} {
    lassign $chain kind inst inner
    puts $report "chain $index partition $inst $inner"
    puts "scan chain $index: scan_in\[$index\] -> $inst scan_in\[$inner\] ... scan_out\[$inner\] -> scan_out\[$index\]"
    puts $scandef "- chain_$index\n  + START PIN scan_in\[$index\]\n  + ORDERED ( $inst ( IN scan_in\[$inner\] ) ( OUT scan_out\[$inner\] ) )\n  + STOP PIN scan_out\[$index\] ;"
    continue
  }
  lassign $chain kind clock names length longest
  puts $report "chain $index own $clock [llength $names]"
  puts [format "scan chain %d: %d flops on %s, wire %.0f um by distance, longest hop %.1f um" \
    $index [llength $names] $clock [ord::dbu_to_microns $length] [ord::dbu_to_microns $longest]]
  puts $scandef "- chain_$index\n  + START PIN scan_in\[$index\]\n  + ORDERED"
  foreach name $names {
    puts $scandef "    ( $name ( IN SI ) ( OUT QN ) )"
  }
  puts $scandef "  + STOP PIN scan_out\[$index\] ;"
}
puts $scandef "END SCANCHAINS\n\nEND DESIGN"
close $report
close $scandef
puts "scan stitch: $pruned buffers and tie cells left without loads removed"

# Report the scan enable tree that global placement's repair built
set enable_net [$block findNet scan_en]
set tree_buffers 0
set widest 0
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [net_loads $net]
  set widest [expr {max($widest, [llength $loads])}]
  foreach load $loads {
    set inst [$load getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan stitch: scan enable tree of $tree_buffers buffers and inverters, at most $widest loads on a net"

# Repair slew and capacitance on the new scan wires
estimate_parasitics -placement
repair_design

write_db $::env(OUT_DB)
write_verilog $stem.v
