# Flat slack at the block's ports

set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# Read the libraries, netlists and parasitics that flat timing extracted
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
foreach entry $::env(SPEFS) {
  lassign [split $entry =] path spef
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Time through the registers' asynchronous set and clear where asked, which the timer leaves out by
# default
set ::sta_preset_clear_arcs_enabled [expr {[info exists ::env(SET_CLEAR)] && $::env(SET_CLEAR)}]

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Derate the SRAMs by 10%, since their view is typical only
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
if {![llength $srams]} {
  puts "FLAT_PORT_SLACK FAIL no SRAM instances in the linked design"
  exit 1
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Write the worst setup and hold slack from each input and to each output
set out [open $::env(OUT) w]
puts $out "# Flat timing of $::env(TOP) at $corner, mode $::env(MODE), worst slack in ps through each port"
puts $out [join {pin direction setup hold} "\t"]
set count 0
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
  lassign $port name port
  if {[llength [get_clocks -quiet $name]]} {
    continue
  }
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
  puts $out [join [list $name $direction [worst_slack -path_delay max {*}$through] [worst_slack -path_delay min {*}$through]] "\t"]
  incr count
}
close $out
puts "flat port slack: $::env(TOP) $corner $::env(MODE), $count ports written to $::env(OUT)"

# Write each pair of an input and an output, of an input and a capturing clock, and of a launching
# clock and an output that some path joins
if {[info exists ::env(OUT_PAIRS)]} {
  set pairs [open $::env(OUT_PAIRS) w]
  puts $pairs "# Port pairs joined by a path in flat timing of $::env(TOP) at $corner, mode $::env(MODE), through set and clear $::sta_preset_clear_arcs_enabled"
  puts $pairs [join {from to} "\t"]
  set joined 0
  set clocks [all_clocks]
  set outputs [all_outputs]
  foreach input [all_inputs -no_clocks] {
    set name [get_full_name $input]
    foreach end [find_timing_paths -from $input -to $outputs -unconstrained -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $pairs "$name\t[get_full_name [$end pin]]"
      incr joined
    }
    foreach clock $clocks {
      foreach end [find_timing_paths -from $input -to $clock -unconstrained -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![[$end pin] is_top_level_port]} {
          puts $pairs "$name\t[get_name $clock]"
          incr joined
          break
        }
      }
    }
  }

  # A path from a clock counts only where a register launches it, since an input's delay names a
  # clock too
  foreach output $outputs {
    foreach clock $clocks {
      foreach end [find_timing_paths -from $clock -to $output -unconstrained -group_path_count 1000 -endpoint_path_count 1000] {
        set start ""
        foreach pin [lreverse [[$end path] pins]] {
          if {![sta::is_clock $pin]} {
            set start $pin
            break
          }
        }
        if {$start ne "" && ![$start is_top_level_port]} {
          puts $pairs "[get_name $clock]\t[get_full_name $output]"
          incr joined
          break
        }
      }
    }
  }
  close $pairs
  puts "flat port slack: $joined port pairs written to $::env(OUT_PAIRS)"
}
