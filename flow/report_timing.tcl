# Placed timing and size report

set stage [file rootname [file tail $::env(OUT_DB)]]
set report [open [file join $::env(REPORTS) ${stage}_timing.rpt] w]

# Worst and total negative setup slack in ps
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts $report [format "timing: %s wns %.1f ps tns %.1f ps" $::env(LEVEL) $wns $tns]

# Worst endpoints with their start, slack and logic depth (cells between the two registers)
puts $report [format "%-9s %-6s %-60s %s" slack depth start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [$path_end pin]]

  # Count the cells from the start point on, so that a propagated clock's buffers are left out
  set pins [lmap pin [lreverse [[$path_end path] pins]] { get_full_name $pin }]
  set from [lsearch -exact $pins $start]
  set cells {}
  foreach name [lrange $pins [expr {$from + 1}] end-1] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  set depth [llength [lsort -unique $cells]]
  puts $report [format "%-9.1f %-6d %-60s %s" [expr {[$path_end slack] * 1e12}] $depth $start $end]
}

# Cells by kind, threshold share and utilization, fill left out
set block [ord::get_db_block]
set counts [dict create logic 0 taps 0 macros 0 slvt 0 lvt 0 rvt 0 flops 0 scan 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr counts taps
    continue
  }
  dict incr counts logic
  set name [$master getName]
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    default { dict incr counts rvt }
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set logic [dict get $counts logic]
puts $report [format "cells: %d logic, %d taps and end caps, %d macros" $logic [dict get $counts taps] [dict get $counts macros]]
puts $report [format "flops: %d, of them %d scan flops" [dict get $counts flops] [dict get $counts scan]]
puts $report [format "threshold: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of logic cells" \
  [expr {100.0 * [dict get $counts slvt] / $logic}] [expr {100.0 * [dict get $counts lvt] / $logic}] [expr {100.0 * [dict get $counts rvt] / $logic}]]
puts $report [format "area: cells %.1f um2 with taps, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area $utilization]
close $report
