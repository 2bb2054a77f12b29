# Flat timing across the hierarchy

set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set label $::env(LABEL)

# Libraries of both corners, the SRAM view in each
set_thread_count $::env(THREADS)
define_corners SS FF
foreach lib $::env(LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner FF $lib
}

# Netlists of every level, linked at the top
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Parasitics: the top's own, then each partition instance by its path
foreach entry $::env(SPEFS) {
  lassign [split $entry =] path spef
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Every driver with a load must carry parasitics. Unused outputs, such as an adder's spare carry, have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat timing: unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "flat timing: parasitics: $unannotated unannotated drivers, [llength $loaded] of them with loads"
foreach name [lrange $loaded 0 9] {
  puts "flat timing: parasitics missing at $name"
}

# Constraints of the mode, with budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Derate the SRAMs as the partition constraints do. The top's constraints cannot name them, since
# the top alone sees the partitions as library cells, and their typical-only view needs 10%.
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
if {![llength $srams]} {
  error "flat timing: no SRAM instances in the linked design"
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
puts "flat timing: [llength $srams] SRAMs derated by 10%"
puts "flat timing: $mode, $label"

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

proc path_text {end} {
  if {$end eq ""} {
    return "no path"
  }
  set start ""
  foreach pin [lreverse [[$end path] pins]] {
    if {![sta::is_clock $pin]} {
      set start [get_full_name $pin]
      break
    }
  }
  format "%s ps from %s to %s" [ps [$end slack]] $start [get_full_name [$end pin]]
}

set summary [open [file join $out_dir summary_$mode.rpt] w]
set ports [open [file join $out_dir port_slack_$mode.tsv] w]
puts $summary "# Flat timing, mode $mode, $label"
puts $ports "# Flat timing slack in ps through each partition pin, mode $mode, $label"
puts $ports [join {instance pin corner setup hold} "\t"]

foreach corner {SS FF} {
  # Whole block
  set scene [sta::find_scene $corner]
  set setup_wns [ps [sta::worst_slack_scene $scene max]]
  set hold_wns [ps [sta::worst_slack_scene $scene min]]
  set setup_tns [ps [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_tns [ps [sta::total_negative_slack_scene_cmd $scene min]]
  set line [format "%s %s setup wns %s tns %s, hold wns %s tns %s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $summary $line
  puts "flat timing: $line"
  puts $summary "  setup worst: [path_text [worst -scene $corner -path_delay max]]"
  puts $summary "  hold worst: [path_text [worst -scene $corner -path_delay min]]"

  # Histogram port paths
  foreach {name through} [list \
    "hist_* outputs" [list -to [get_ports {hist_data[*] hist_valid hist_last}]] \
    "hist_ready input" [list -from [get_ports hist_ready]] \
    "cfg_* into u_lane3" [list -through [get_pins u_lane3/cfg_*]] \
    "u_hist idle" [list -through [get_pins u_hist/idle]]] {
    foreach {delay kind} {max setup min hold} {
      set text [path_text [worst -scene $corner -path_delay $delay {*}$through]]
      puts $summary "  $name $kind: $text"
      puts "flat timing: $mode $corner $name $kind: $text"
    }
  }

  # Every partition pin
  foreach instance $::env(INSTANCES) {
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      if {[regexp {/(clk|scan_en|test_mode|scan_in|scan_out)(\[|$)} $name]} {
        continue
      }
      set setup [worst -scene $corner -path_delay max -through $pin]
      set hold [worst -scene $corner -path_delay min -through $pin]
      set setup_slack [expr {$setup eq "" ? "none" : [ps [$setup slack]]}]
      set hold_slack [expr {$hold eq "" ? "none" : [ps [$hold slack]]}]
      puts $ports [join [list $instance [regsub {^.*/} $name ""] $corner $setup_slack $hold_slack] "\t"]
    }
  }
}
close $summary
close $ports
puts "flat timing: $mode written to [file join $out_dir summary_$mode.rpt] and [file join $out_dir port_slack_$mode.tsv]"
