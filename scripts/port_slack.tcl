# Worst slack through each port of one partition, alone, at one corner, under its own constraints.
# One corner is loaded in the session, as sign-off times each corner on its own.

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [ps [[lindex $ends 0] slack]]
}

set corner $::env(CORNER)
set out [open $::env(OUT) w]
puts $out "# Partition $::env(LEVEL) alone, corner $corner, constraints $::env(SDC): worst slack in ps through each port"
puts $out [join {pin direction corner setup hold} "\t"]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|scan_en|test_mode|scan_in|scan_out)(\[|$)} $name]} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set through [list -from $port]
  } elseif {$direction eq "output"} {
    set through [list -to $port]
  } else {
    error "port slack: $name has direction $direction"
  }
  set setup [worst_slack -path_delay max {*}$through]
  set hold [worst_slack -path_delay min {*}$through]
  puts $out [join [list $name $direction $corner $setup $hold] "\t"]
  incr count
}
close $out
puts "port slack: $::env(LEVEL) $corner, $count ports written to $::env(OUT)"
