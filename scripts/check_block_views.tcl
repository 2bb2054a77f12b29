# Block views read back

set_thread_count $::env(THREADS)
set design $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "block views: $message"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Read the tables of one kind from a TOML file, each value as a Tcl list
proc read_tables {path kind} {
  set tables {}
  set inside 0
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> name]} {
      if {$inside} {
        lappend tables $current
      }
      set inside [expr {$name eq $kind}]
      set current [dict create]
      continue
    }
    if {!$inside} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      error "block views: unparsed line in $path: $line"
    }
    if {[regexp {^\[(.*)\]$} $value -> items]} {
      dict set current $key [lmap item [split $items ,] { string trim [string trim $item] \" }]
    } else {
      dict set current $key [list [string trim $value \"]]
    }
  }
  close $channel
  if {$inside} {
    lappend tables $current
  }
  return $tables
}

# Abstract: outline, pins by edge and layer, supply pins and obstructions
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "BLOCK_VIEWS FAIL $::env(BLOCK_LEF) holds no macro $design"
  exit 1
}
set units [[ord::get_db] getDbuPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts [format "block views: %s outline %.3f x %.3f um, class %s" $design $width $height [$master getType]]

set supply_layer ""
foreach table [read_tables $::env(LIMITS) routing] {
  if {[dict exists $table top_supply_layer]} {
    set supply_layer [dict get $table top_supply_layer]
  }
}
if {$supply_layer eq ""} {
  fail "the limits name no supply layer"
}

set signal_pins {}
set supply_pins {}
set sides [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {[$box yMax] >= [$master getHeight]} { lappend edges north }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= [$master getWidth]} { lappend edges east }
    }
  }
  if {$type in {POWER GROUND}} {
    dict set supply_pins $name [list $type [lsort -unique $layers]]
    continue
  }
  lappend signal_pins $name
  set key "[join [lsort -unique $edges] /] [join [lsort -unique $layers] /]"
  dict incr sides $key
}
dict for {key count} $sides {
  puts "block views: $count signal pins on $key"
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_pins $name]} {
    fail "no supply pin $name in the abstract"
    continue
  }
  lassign [dict get $supply_pins $name] use layers
  puts "block views: supply pin $name, USE $use, on [join $layers {, }]"
  if {$use ne $type} {
    fail "supply pin $name has USE $use, not $type"
  }
  if {$supply_layer ni $layers} {
    fail "supply pin $name has no shape on $supply_layer"
  }
}

# Every routing layer up to the supply layer must be closed by obstructions or the supply pins
set obstructed [dict create]
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set count [expr {[dict exists $obstructed $name] ? [dict get $obstructed $name] : 0}]
  set pinned 1
  foreach supply {VDD VSS} {
    if {![dict exists $supply_pins $supply] || $name ni [lindex [dict get $supply_pins $supply] 1]} {
      set pinned 0
    }
  }
  puts "block views: $name, $count obstructions[expr {$pinned ? ", supply pins" : ""}]"
  if {!$count && !$pinned} {
    fail "$name has neither obstructions nor supply pins"
  }
  if {$name eq $supply_layer} {
    break
  }
}

# Timing view: the cell libraries of the corner for the neighbour's drive, then the block's view
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)

# Clock pins of the view, and the clocks that each data pin's checks and arcs relate to
set clock_pins [dict create]
set related [dict create]
set lib_pins {}
set channel [open $::env(BLOCK_LIB)]
set pin ""
set timing_type ""
set tree_type ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
    lappend lib_pins $pin
    set tree_type ""
    continue
  }
  if {$pin ne "" && [regexp {^\s+clock : true;} $line]} {
    dict set clock_pins $pin {}
  }
  if {$pin ne "" && [regexp {related_pin : "([^"]+)";} $line -> clock] && $clock ne $pin} {
    dict set related $pin $clock 1
  }
  if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> tree_type]} {
    continue
  }
  if {$tree_type ne "" && [regexp {^\s+cell_rise} $line]} {
    set first_rise 1
    continue
  }
  if {$tree_type ne "" && [info exists first_rise] && [regexp {values\("([-0-9.]+)} $line -> value]} {
    dict set clock_pins $pin $tree_type $value
    set tree_type ""
    unset first_rise
  }
}
close $channel

# Wrapper netlist: the block alone, every pin on a port of the same name
set buses [dict create]
foreach name $signal_pins {
  set mterm [$master findMTerm $name]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set wrapper [file join $::env(OUT_DIR) ${design}_wrapper.v]
set channel [open $wrapper w]
puts $channel "// Wrapper of the block alone, written by scripts/check_block_views.tcl"
puts $channel "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $channel "  [dict get $directions $base] $range$base;"
}
puts $channel "  $design u_block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper

# The view's pins against the abstract's
set view_pins [lsort $lib_pins]
set lef_pins [lsort $signal_pins]
if {$view_pins ne $lef_pins} {
  foreach name $lef_pins {
    if {$name ni $view_pins} { fail "pin $name is in the abstract and not in the timing view" }
  }
  foreach name $view_pins {
    if {$name ni $lef_pins} { fail "pin $name is in the timing view and not in the abstract" }
  }
}
puts "block views: [llength $view_pins] signal pins in the timing view, [llength $lef_pins] in the abstract"

# Budget reference that the view writer recorded beside the view: the register nearest the mean
# arrival, early and late under the corner's derates
set reference [dict create]
if {![file exists $::env(BLOCK_REFERENCE)]} {
  fail "no budget reference $::env(BLOCK_REFERENCE) beside the view"
} else {
  set channel [open $::env(BLOCK_REFERENCE)]
  set header ""
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      fail "unparsed line of $::env(BLOCK_REFERENCE): $line"
      continue
    }
    lassign $fields clock pin early late mean
    dict set reference $clock [list $pin $early $late]
  }
  close $channel
}

# Clocks of the limits in this mode, on the view's clock pins, propagated from the neighbour's drive
# as in the block's constraints. The first entry that names a clock binds it, and "*" names every
# clock pin. The view's arcs hold the latency inside the block, so the budgets must count from the
# reference register: each input delay gets its late arrival on top of the budget and its early
# arrival below the hold budget, and each output delay the other way round, as flat timing does
# with the budgets' reference pin under OCV.
set periods [dict create]
foreach table [read_tables $::env(LIMITS) timing.clock] {
  if {$mode ni [dict get $table modes]} {
    continue
  }
  set names [dict get $table name]
  if {$names eq "*"} {
    set names [dict keys $clock_pins]
  }
  foreach clock $names {
    if {[dict exists $periods $clock]} {
      continue
    }
    lassign [dict get $table uncertainty_ns] hold setup
    if {![dict exists $clock_pins $clock]} {
      fail "clock $clock of the limits is no clock pin of the view"
      continue
    }
    set period [expr {[dict get $table period_ns] * 1000}]
    dict set periods $clock $period
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [expr {$setup * 1000}] [get_clocks $clock]
    set_clock_uncertainty -hold [expr {$hold * 1000}] [get_clocks $clock]
    set_propagated_clock [get_clocks $clock]
    set tree [dict get $clock_pins $clock]
    if {![dict exists $tree min] || ![dict exists $tree max]} {
      fail "clock pin $clock has no clock tree latency in the view"
      continue
    }
    if {![dict exists $reference $clock]} {
      fail "clock $clock has no budget reference beside the view"
      continue
    }
    lassign [dict get $reference $clock] pin early late
    puts [format "block views: %s mode, clock %s, %s ns, view latency %.1f to %.1f ps, budgets from %.1f to %.1f ps at %s" \
      $mode $clock [dict get $table period_ns] [dict get $tree min] [dict get $tree max] $early $late $pin]
  }
}
foreach clock [dict keys $clock_pins] {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "clock pin $clock of the view has no clock in the limits"
  }
}

# Derate the view's delay arcs as the block's own constraints derate its cells. The writer leaves
# these arcs underated and derates only the checks.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Held inputs of the mode, and the neighbour's drive and load of the block's other port table, on
# the clock ports too
set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
foreach table [read_tables $::env(BLOCK_TOML) timing.port] {
  if {[dict get $table name] eq "*" && $mode in [dict get $table modes]} {
    set_driving_cell -lib_cell [dict get $table driver] -pin Y [all_inputs]
    set_load [dict get $table load_ff] [all_outputs]
    set default_budget $table
  }
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [ps [[lindex $ends 0] slack]]
}

# Inputs that the block does not read have no arc
set unread {}
foreach table [read_tables $::env(BLOCK_TOML) allow] {
  if {[dict get $table what] eq "unread_input"} {
    lappend unread {*}[dict get $table names]
  }
}

# Budgets: the locked ones of the limits, then every other port at the block's default of the mode
set budgets {}
foreach table [read_tables $::env(LIMITS) timing.port] {
  if {$mode in [dict get $table modes]} {
    foreach pattern [dict get $table name] {
      lappend budgets $pattern locked $table
    }
  }
}
lappend budgets * default $default_budget

# Port delays of the block's constraints in this mode, which may be wider than the limits' budgets
# (the register port in shift, the scan ports of reg_clk) and are the ones that flat timing uses. A
# port takes the last line that names it, as the timer does.
set constraint_delays {}
set channel [open $::env(SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay\s.*-(max|min)\s+(-?[0-9.]+)\s+\[get_ports\s+(?:\{([^\}]+)\}|(\S+))\]} $line -> kind side value braced bare]} {
    foreach pattern "$braced$bare" {
      lappend constraint_delays [string map {[ \\[ ] \\]} $pattern] $kind $side $value
    }
  }
}
close $channel
proc constraint_delay {name kind side} {
  global constraint_delays
  set found ""
  foreach {pattern entry_kind entry_side value} $constraint_delays {
    if {$entry_kind eq $kind && $entry_side eq $side && [string match $pattern $name]} {
      set found $value
    }
  }
  return $found
}

# Resets and the clock whose period bounds each, as in the block's constraints
set resets {rst_n clk reg_rst_n reg_clk}

set out [open $::env(OUT) w]
puts $out "# Block $design from its abstract and its $corner timing view of $mode mode alone, against the port budgets: worst slack in ps"
puts $out [join {pin direction budget clock delay_max setup hold} "\t"]
set timed 0
set locked_ports 0
set output_budgets [dict create]
set worst_setup ""
set worst_hold ""
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[llength [get_clocks -quiet $name]]} {
    continue
  }
  if {[dict exists $resets $name]} {
    continue
  }
  set budget ""
  foreach {pattern kind table} $budgets {
    if {[string match $pattern $name]} {
      set budget [list $kind $table]
      break
    }
  }
  if {$budget eq ""} {
    puts $out [join [list $name $direction none - - "not timed" "not timed"] "\t"]
    continue
  }
  lassign $budget kind table
  set clocks {}
  if {[dict exists $related $name]} {
    foreach pin [dict keys [dict get $related $name]] {
      if {[dict exists $clock_pins $pin]} {
        lappend clocks $pin
      }
    }
  }
  if {[llength $clocks] != 1} {
    if {$kind eq "locked" && !([llength $clocks] == 0 && $name in $unread)} {
      fail "$name has arcs to [llength $clocks] clocks in the view: [join $clocks {, }]"
    }
    puts $out [join [list $name $direction $kind - - "no arc" "no arc"] "\t"]
    continue
  }
  set clock [lindex $clocks 0]
  if {![dict exists $reference $clock]} {
    puts $out [join [list $name $direction $kind $clock - "no reference" "no reference"] "\t"]
    continue
  }
  lassign [dict get $reference $clock] pin early late
  lassign [dict get $table [expr {$direction eq "input" ? "input_ns" : "output_ns"}]] low high
  set low [expr {$low * 1000}]
  set high [expr {$high * 1000}]
  set kind_name [expr {$direction eq "input" ? "input" : "output"}]
  if {[set value [constraint_delay $name $kind_name min]] ne ""} {
    set low $value
  }
  if {[set value [constraint_delay $name $kind_name max]] ne ""} {
    set high $value
  }
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$high + $late}] $port
    set_input_delay -clock $clock -min [expr {$low + $early}] $port
    set through [list -from $port]
  } else {
    set_output_delay -clock $clock -max [expr {$high - $early}] $port
    set_output_delay -clock $clock -min [expr {$low - $late}] $port
    dict set output_budgets $name [list $clock $low $high]
    set through [list -to $port]
  }
  set setup [worst_slack -path_delay max {*}$through]
  set hold [worst_slack -path_delay min {*}$through]
  puts $out [join [list $name $direction $kind $clock $high $setup $hold] "\t"]
  incr timed
  if {$kind ne "locked"} {
    continue
  }
  incr locked_ports
  foreach {check value} [list setup $setup hold $hold] {
    if {$value eq "none"} {
      fail "$name has no $check path against its locked budget"
    } elseif {$value < 0} {
      fail "$name misses its locked budget by $value ps ($check)"
    }
  }
  if {$setup ne "none" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
    set worst_setup [list $setup $name]
  }
  if {$hold ne "none" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
    set worst_hold [list $hold $name]
  }
}

if {$worst_setup ne ""} {
  puts "block views: worst locked setup slack [lindex $worst_setup 0] ps at [lindex $worst_setup 1]"
  report_checks -path_delay max -through [get_pins u_block/[lindex $worst_setup 1]] -format full_clock_expanded
}
if {$worst_hold ne ""} {
  puts "block views: worst locked hold slack [lindex $worst_hold 0] ps at [lindex $worst_hold 1]"
  report_checks -path_delay min -through [get_pins u_block/[lindex $worst_hold 1]] -format full_clock_expanded
}

# Resets: a zero delay on their own clock, one period of it as the bound ignoring clock latency, and
# no hold check, with the outputs at their budgets as plain delays, since the bound ignores the
# reference's latency too. A view holds the capture latency inside its setup arcs, so the bound reads
# too much slack into the block's registers, and only the outputs of the reset's own clock are timed.
dict for {name budget} $output_budgets {
  lassign $budget clock low high
  set_output_delay -clock $clock -max $high [get_ports $name]
  set_output_delay -clock $clock -min $low [get_ports $name]
}
dict for {name clock} $resets {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    fail "reset $name is no port of the view"
    continue
  }
  set_input_delay 0 -clock $clock $port
  set_max_delay -ignore_clock_latency [dict get $periods $clock] -from $port
  set_false_path -hold -from $port
  set outputs {}
  dict for {output budget} $output_budgets {
    if {[lindex $budget 0] eq $clock} {
      lappend outputs $output
    }
  }
  set setup none
  if {[llength $outputs]} {
    set setup [worst_slack -path_delay max -from $port -to [get_ports $outputs]]
  }
  set hold [worst_slack -path_delay min -from $port]
  puts $out [join [list $name input reset $clock [dict get $periods $clock] $setup $hold] "\t"]
  puts "block views: reset $name, worst slack $setup ps to the outputs of $clock under its bound of [dict get $periods $clock] ps"
  incr timed
}
close $out
puts "block views: $timed ports timed, $locked_ports of them against locked budgets, table in $::env(OUT)"

if {[llength $failures]} {
  puts "BLOCK_VIEWS FAIL $design $corner $mode: [llength $failures] findings"
  exit 1
}
puts "BLOCK_VIEWS PASS $design $corner $mode"
