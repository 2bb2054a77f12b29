# Clock tree report

set stage [file rootname [file tail $::env(OUT_DB)]]
set report [open [file join $::env(REPORTS) ${stage}_clock.rpt] w]

# Port registers: those that a port reaches or that reach a port. Scan enable and test mode reach
# every flop and are left out.
set port_registers {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^(scan_en|test_mode)$}]
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {$name ne ""} {
    dict set port_registers $name 1
  }
}

# Insertion delay at every register, and its spread at the port registers, by corner
dict for {corner pins} [::clock_arrival::sinks clk] {
  set all {}
  set ports {}
  dict for {pin latency} $pins {
    lappend all $latency
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend ports $latency
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $report [format "clock: %s %s insertion min %.1f mean %.1f max %.1f ps over %d registers" \
    $::env(LEVEL) $corner [tcl::mathfunc::min {*}$all] $mean \
    [tcl::mathfunc::max {*}$all] [llength $all]]
  if {[llength $ports]} {
    set worst 0.0
    foreach latency $ports {
      set worst [expr {max($worst, abs($latency - $mean))}]
    }
    puts $report [format "clock: %s %s port registers %d, spread %.1f ps, farthest %.1f ps from the mean" \
      $::env(LEVEL) $corner [llength $ports] [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}] \
      $worst]
  }
}

# Hold at the fast corner
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $report [format "hold: %s worst %.1f ps" $::env(LEVEL) $hold]
close $report
