# Post-route slew, load and setup repair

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
set stage [file rootname [file tail $::env(OUT_DB)]]
set spef [file rootname $::env(OUT_DB)].spef
set report [open [file join $::env(REPORTS) ${stage}.rpt] w]
file delete -force [file join $::env(REPORTS) ${stage}_drc.rpt]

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

# Worst setup and hold slack in ps, over both corners
proc slack {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# Pins and nets over their limits
proc limits {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins of every net with their cells, masters and places, to find the nets the repair touched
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

extract $spef
lassign [limits] slew_before cap_before
set setup_before [slack max]
set hold_before [slack min]
note [format "before: %d slew and %d load violations, setup %.1f ps, hold %.1f ps" \
  $slew_before $cap_before $setup_before $hold_before]
report_check_types -max_slew -max_capacitance -violators > [file join $::env(REPORTS) ${stage}_before.rpt]

if {$slew_before + $cap_before == 0 && $setup_before >= 0} {
  # Leave a clean layout as it is
  note "nothing to repair, layout unchanged"
  close $report
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
  file copy -force $::env(OUT_DEF) [file join [file dirname $::env(OUT_DEF)] 6_final.def]
  source flow/report_timing.tcl
  source flow/report_clock.tcl
  write_verilog [file rootname $::env(OUT_DB)].v
  exit
}

# Take out the fill and note what every net holds before the repair
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

# Repair slew and load on the extracted wires. The new and changed nets are estimated from
# placement, so a small margin is kept for their routes.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Repair setup where the extracted layout misses it. At the top these are mostly its own side of
# the partitions' port budgets, which its budget views show. Hold is left to the earlier stages,
# since hold buffers on the vote words there cost the setup side of the same budgets.
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 5
}

# Legalize only the new and resized cells, holding every other cell where it was routed
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed, then route those nets again
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set pins_after [net_pins $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_after $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
note "repair: $added cells added, $resized resized, $touched nets rerouted"
global_route -end_incremental

lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $::env(REPORTS) ${stage}_drc.rpt]
source $::env(PNR_HOOKS)
check_routed_wiring

# Fill the rows again and tie every cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extract again and compare. A repair that makes setup or hold fail stops the flow, and its layout is
# kept apart for a look. The fill placed again moves the extracted slack by a few tenths of a ps, which
# the comparison allows.
extract $spef
lassign [limits] slew_after cap_after
set setup_after [slack max]
set hold_after [slack min]
note [format "after: %d slew and %d load violations, setup %.1f ps, hold %.1f ps" \
  $slew_after $cap_after $setup_after $hold_after]
report_check_types -max_slew -max_capacitance -violators > [file join $::env(REPORTS) ${stage}_after.rpt]
close $report
set noise 0.5
if {$setup_after < min($setup_before, 0.0) - $noise || $hold_after < min($hold_before, 0.0) - $noise} {
  write_db [file rootname $::env(OUT_DB)]_failed.odb
  error "eco: $::env(LEVEL) setup or hold fails after the repair"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
file copy -force $::env(OUT_DEF) [file join [file dirname $::env(OUT_DEF)] 6_final.def]
source flow/report_timing.tcl
source flow/report_clock.tcl
write_verilog [file rootname $::env(OUT_DB)].v
