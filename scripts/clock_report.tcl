# Clock insertion and skew across levels

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set failures {}

# Partition runs write their register latencies for the top run
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]
set is_top [expr {[llength $partitions] > 0}]

# Load both corners and the level's latest clock tree checkpoint
set_thread_count $::env(THREADS)
define_corners SS FF
foreach lib $::env(LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner FF $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(KIT_RC)
set_propagated_clock [all_clocks]

# Read the level's extracted parasitics, extract a routed database that has none, else estimate from placement
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} elseif {[file tail $::env(IN_DB)] eq "7_route.odb"} {
  set spef [file join $out_dir $level.spef]
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $spef
  read_spef $spef
  set parasitics "extracted here from the routed database"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock report: $level from $::env(IN_DB), parasitics $parasitics"

# Early and late clock arrival at a pin, in ps, for the rising edge of a clock at one corner
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
      return [list $early $late]
    }
  }
  error "clock report: no rising $clock arrival at [get_full_name $pin] in the $corner corner"
}

# Sinks of one clock: registers and SRAMs clocked on its rising edge
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    lappend found $pin
  }
  return $found
}

# Instances on the far side of a port or a partition pin, registers only
proc registers_beyond {pin direction} {
  if {$direction eq "input"} {
    set cells [get_fanout -from $pin -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $pin -startpoints_only -only_cells]
  }
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc is_test_port {name} {
  regexp {^(clk|reg_clk|scan_en|test_mode|scan_in|scan_out)(\[|$)} $name
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latencies of every clk sink at both corners
set corners {SS FF}
set latency [dict create]
set clock_pins [sinks clk]
if {![llength $clock_pins]} {
  error "clock report: $level has no clk sinks"
}
foreach pin $clock_pins {
  set instance [get_full_name [$pin instance]]
  foreach corner $corners {
    dict set latency $corner $instance [arrival $pin clk $corner]
  }
}
puts "clock report: $level has [llength $clock_pins] clk sinks"

# Port registers: those that a port reaches or that reach a port
set port_registers [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[is_test_port $name] || $direction ni {input output}} {
    continue
  }
  set base [regsub {\[.*$} $name ""]
  foreach instance [registers_beyond $port $direction] {
    dict lappend port_registers $base $instance
  }
}

if {!$is_top} {
  # Write latencies and port registers for the top run
  set file [open [file join $out_dir $level.latency] w]
  puts $file "parasitics $parasitics"
  dict for {corner entries} $latency {
    dict for {instance times} $entries {
      puts $file [list latency $corner $instance {*}$times]
    }
  }
  dict for {port instances} $port_registers {
    foreach instance [lsort -unique $instances] {
      puts $file [list port $port $instance]
    }
  }
  close $file
  foreach corner $corners {
    set late [lmap times [dict values [dict get $latency $corner]] { lindex $times 1 }]
    puts [format "clock report: %s %s inside insertion max %.1f mean %.1f ps over %d sinks" \
      $level $corner [tcl::mathfunc::max {*}$late] [mean $late] [llength $late]]
  }
  puts "clock report: $level written to [file join $out_dir $level.latency]"
  exit 0
}

# Top: read each partition's own latencies
set inside [dict create]
set inside_ports [dict create]
foreach partition $partitions {
  set path [file join $out_dir $partition.latency]
  if {![file exists $path]} {
    error "clock report: no latencies of $partition ($path)"
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
      parasitics {
        puts "clock report: $partition parasitics [lrange $line 1 end]"
      }
      latency {
        lassign $line kind corner instance early late
        dict set inside $partition $corner $instance [list $early $late]
      }
      port {
        lassign $line kind port instance
        dict lappend inside_ports $partition $port $instance
      }
      default {
        error "clock report: unparsed line in $path: $line"
      }
    }
  }
  close $file
}

# Partition instances of the top and the clock arrival at their clk pins
set instances {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $partitions} {
    lappend instances [list [get_full_name $cell] $master]
  }
}

# Leave the partitions' own clk pins out of the top's registers
foreach corner $corners {
  foreach entry $instances {
    dict unset latency $corner [lindex $entry 0]
  }
}
if {![llength $instances]} {
  error "clock report: the top places none of $partitions"
}
set budget_top 300.0
set budget_partition 250.0
set budget_total 595.0
set budget_skew 100.0

set report [open [file join $out_dir clock_report.rpt] w]
puts $report "# Clock insertion and port register skew across levels, late arrival for insertion and"
puts $report "# the mean of early and late for skew, in ps. Top parasitics: $parasitics"

foreach corner $corners {
  # Top registers alone
  set top_late [lmap times [dict values [dict get $latency $corner]] { lindex $times 1 }]
  set top_max [tcl::mathfunc::max {*}$top_late]
  puts $report [format "%s top registers: insertion max %.1f mean %.1f over %d sinks" $corner $top_max [mean $top_late] [llength $top_late]]
  puts [format "clock report: %s top registers insertion max %.1f ps" $corner $top_max]
  if {$top_max > $budget_total} {
    lappend failures "$corner top register insertion [format %.1f $top_max] ps over $budget_total"
  }

  set worst_total 0.0
  set worst_skew 0.0
  foreach entry $instances {
    lassign $entry instance master
    lassign [arrival [get_pins $instance/clk] clk $corner] pin_early pin_late
    set pin_mid [expr {($pin_early + $pin_late) / 2.0}]

    # Insertion to the partition's registers: top part at the pin, inside part from the partition run
    set inner [dict get $inside $master $corner]
    set inner_late [lmap times [dict values $inner] { lindex $times 1 }]
    set inner_max [tcl::mathfunc::max {*}$inner_late]
    set total [expr {$pin_late + $inner_max}]
    set worst_total [expr {max($worst_total, $total)}]
    puts $report [format "%s %s: clk pin %.1f, inside max %.1f, insertion max %.1f" $corner $instance $pin_late $inner_max $total]
    if {$pin_late > $budget_top} {
      lappend failures [format "%s %s clk pin arrival %.1f ps over the top budget %.0f" $corner $instance $pin_late $budget_top]
    }
    if {$inner_max > $budget_partition} {
      lappend failures [format "%s %s inside insertion %.1f ps over the partition budget %.0f" $corner $instance $inner_max $budget_partition]
    }
    if {$total > $budget_total} {
      lappend failures [format "%s %s insertion %.1f ps over %.0f" $corner $instance $total $budget_total]
    }

    # Skew between the top registers and the partition registers of each link
    set instance_skew 0.0
    set instance_port ""
    foreach pin [get_pins $instance/*] {
      set name [get_property $pin lib_pin_name]
      set base [regsub {\[.*$} $name ""]
      set direction [get_property $pin direction]
      if {[is_test_port $name] || $direction ni {input output}} {
        continue
      }
      if {![dict exists $inside_ports $master $base]} {
        lappend failures "$instance/$base has no port register in the $master run"
        continue
      }
      set top_side [registers_beyond $pin [expr {$direction eq "input" ? "output" : "input"}]]
      set top_side [lsearch -all -inline -not -exact $top_side $instance]
      if {![llength $top_side]} {
        lappend failures "[get_full_name $pin] reaches no top register"
        continue
      }
      foreach top_register $top_side {
        if {![dict exists $latency $corner $top_register]} {
          lappend failures "[get_full_name $pin] meets $top_register, which is no clk register of the top"
          continue
        }
        lassign [dict get $latency $corner $top_register] early late
        set top_mid [expr {($early + $late) / 2.0}]
        foreach inner_register [lsort -unique [dict get $inside_ports $master $base]] {
          lassign [dict get $inner $inner_register] early late
          set skew [expr {abs($top_mid - ($pin_mid + ($early + $late) / 2.0))}]
          if {$skew > $instance_skew} {
            set instance_skew $skew
            set instance_port "$base: $top_register against $instance/$inner_register"
          }
        }
      }
    }
    set worst_skew [expr {max($worst_skew, $instance_skew)}]
    puts $report [format "%s %s: link skew max %.1f (%s)" $corner $instance $instance_skew $instance_port]
    puts [format "clock report: %s %s clk pin %.1f + inside %.1f = %.1f ps, link skew %.1f ps" \
      $corner $instance $pin_late $inner_max $total $instance_skew]
    if {$instance_skew > $budget_skew} {
      lappend failures [format "%s %s link skew %.1f ps over %.0f (%s)" $corner $instance $instance_skew $budget_skew $instance_port]
    }
  }

  # Registers at the block's ports, clk domain
  set port_mids {}
  dict for {port registers} $port_registers {
    foreach register [lsort -unique $registers] {
      if {[dict exists $latency $corner $register]} {
        lassign [dict get $latency $corner $register] early late
        lappend port_mids [expr {($early + $late) / 2.0}]
      }
    }
  }
  if {![llength $port_mids]} {
    lappend failures "$corner no clk register at the block ports"
  } else {
    set spread [expr {[tcl::mathfunc::max {*}$port_mids] - [tcl::mathfunc::min {*}$port_mids]}]
    puts $report [format "%s block port registers: %d, spread %.1f" $corner [llength $port_mids] $spread]
    puts [format "clock report: %s block port registers %d, spread %.1f ps" $corner [llength $port_mids] $spread]
    if {$spread > $budget_skew} {
      lappend failures [format "%s block port register spread %.1f ps over %.0f" $corner $spread $budget_skew]
    }
  }
  puts [format "clock report: %s worst insertion %.1f ps, worst link skew %.1f ps" $corner $worst_total $worst_skew]
  puts $report [format "%s worst insertion %.1f, worst link skew %.1f" $corner $worst_total $worst_skew]
}
close $report
puts "clock report: written to [file join $out_dir clock_report.rpt]"

foreach failure $failures {
  puts "clock report: FAILED $failure"
}
if {[llength $failures]} {
  puts "CLOCK_REPORT FAIL [llength $failures] problems"
  exit 1
}
puts "CLOCK_REPORT PASS"
