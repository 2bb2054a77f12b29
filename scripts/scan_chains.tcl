# Scan chain file

read_db $::env(IN_DB)
set block [ord::get_db_block]
set level $::env(LEVEL)

proc fail {message} {
  puts "SCAN_CHAINS FAIL $message"
  exit 1
}

# Read the shift mode's constant inputs
set constants {}
set channel [open $::env(SHIFT_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
    lappend constants $port $value
  }
}
close $channel
if {![llength $constants]} {
  fail "no set_case_analysis in $::env(SHIFT_SDC)"
}

# Read the partitions' chain files: length, inversions and clock of each chain
set inner_chains [dict create]
foreach path $::env(PARTITION_CHAINS) {
  set channel [open $path]
  set design ""
  set index ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^design (\S+)$} $line -> design]} {
      continue
    }
    if {[regexp {^chain (\d+)$} $line -> index]} {
      continue
    }
    foreach key {length inversions} {
      if {$index ne "" && [regexp "^  $key (\\d+)\$" $line -> value]} {
        dict set inner_chains $design $index $key $value
      }
    }
    if {$index ne "" && [regexp {^  clock (\S+) (\S+)$} $line -> clock edge]} {
      dict set inner_chains $design $index clock [list $clock $edge]
    }
  }
  close $channel
  if {$design eq "" || ![dict exists $inner_chains $design]} {
    fail "no chains read from $path"
  }
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc inverts {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow a clock pin back through repeaters and clock gates to its port, counting inversions
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_repeater $inst]} {
      break
    }
    if {[inverts $inst]} {
      incr inversions
    }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  fail "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The chain elements that a net reaches through repeaters: scan inputs of flops and partitions, and
# scan output ports, each with the inversions on the way
proc scan_sinks {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $iterm $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $iterm $inversions]
      } elseif {[is_repeater $inst]} {
        lappend pending [output_net $inst] [expr {$inversions + [inverts $inst]}]
      }
    }
  }
  return $found
}

# Gather the scan ports
set scan_ins [dict create]
set scan_outs [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_ins $index $bterm
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_outs $index $bterm
  }
}
if {![dict size $scan_ins] || [dict size $scan_ins] != [dict size $scan_outs]} {
  fail "[dict size $scan_ins] scan inputs against [dict size $scan_outs] scan outputs"
}

# Trace each chain from its scan input to a scan output
set chains {}
set seen [dict create]
foreach index [lsort -integer [dict keys $scan_ins]] {
  set scan_in [dict get $scan_ins $index]
  set net [$scan_in getNet]
  set elements {}
  set length 0
  set inversions 0
  set repeater_inversions 0
  set clocks {}
  set scan_out ""
  while {$scan_out eq ""} {
    if {$net eq "NULL"} {
      fail "chain $index breaks on an unconnected pin after [llength $elements] elements"
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $index reaches [llength $sinks] scan inputs from net [$net getName]"
    }
    lassign [lindex $sinks 0] kind object through
    incr inversions $through
    incr repeater_inversions $through
    switch $kind {
      port {
        set scan_out [$object getName]
      }
      flop {
        set inst [$object getInst]
        if {[dict exists $seen [$inst getName]]} {
          fail "chain $index passes [$inst getName] twice"
        }
        dict set seen [$inst getName] 1
        lappend clocks [clock_source [$inst findITerm CLK]]
        lappend elements [list flop [$inst getName]]
        incr length
        incr inversions
        set net [[$inst findITerm QN] getNet]
      }
      partition {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        regexp {\[(\d+)\]$} [[$object getMTerm] getName] -> inner
        if {![dict exists $inner_chains $master $inner]} {
          fail "chain $index runs into $master chain $inner, which no partition chain file describes"
        }
        set inner_chain [dict get $inner_chains $master $inner]
        lassign [dict get $inner_chain clock] inner_clock inner_edge
        lassign [clock_source [$inst findITerm $inner_clock]] clock edge
        lappend clocks [list $clock [expr {$edge eq $inner_edge ? "rise" : "fall"}]]
        lappend elements [list partition [$inst getName] $master $inner [dict get $inner_chain length]]
        incr length [dict get $inner_chain length]
        incr inversions [dict get $inner_chain inversions]
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    fail "chain $index mixes clocks: [join $clocks {, }]"
  }
  lappend chains $index [list [$scan_in getName] $scan_out [lindex $clocks 0] $length $inversions $repeater_inversions $elements]
  puts [format "scan chains: %s chain %d, %s to %s on %s, %d flops, %d inversions" $level $index \
    [$scan_in getName] $scan_out [lindex $clocks 0 0] $length $inversions]
}

# Every scan flop must sit in exactly one chain
set flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flops
  }
}
if {$flops != [dict size $seen]} {
  fail "$flops scan flops in $level, [dict size $seen] of them in chains"
}

# Write the chain file
set channel [open $::env(OUT) w]
puts $channel "# Scan chains of $level, generated by scripts/scan_chains.tcl from $::env(IN_DB)"
puts $channel "# A scan flop (SDFH) takes its bit at SI and passes on its inverse at QN. A partition's chain is"
puts $channel "# described in that partition's own chain file."
puts $channel "design $level"
foreach {port value} $constants {
  puts $channel "shift $port $value"
}
puts $channel "chains [dict size $scan_ins]"
foreach {index chain} $chains {
  lassign $chain scan_in scan_out clock length inversions repeater_inversions elements
  puts $channel ""
  puts $channel "chain $index"
  puts $channel "  scan_in $scan_in"
  puts $channel "  scan_out $scan_out"
  puts $channel "  clock [join $clock]"
  puts $channel "  length $length"
  puts $channel "  inversions $inversions"
  puts $channel "  repeater_inversions $repeater_inversions"
  set position 1
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      puts $channel "  $position flop [lindex $element 1] SI QN"
      incr position
    } else {
      lassign $element kind inst master inner count
      puts $channel "  $position-[expr {$position + $count - 1}] partition $inst $master chain $inner scan_in\[$inner\] scan_out\[$inner\]"
      incr position $count
    }
  }
  puts $channel "end"
}
close $channel
puts "scan chains: $level, [dict size $scan_ins] chains and $flops own scan flops written to $::env(OUT)"
