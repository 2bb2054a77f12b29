# Clock tree and timing repair

set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Estimate clock wires as M5, the middle of the layers that the tree is routed on. The kit's default
# clock resistance is that of the thin lower layers, and the tree builder would buffer for it.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the builder does not give them a macro tree of
# their own that is balanced apart from the registers. They join the register tree below.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# Build the tree
lassign $::env(CLOCK_TREE) root_buffer skew
clock_tree_synthesis -root_buf $root_buffer -buf_list $::env(CLOCK_BUFFERS) -max_skew $skew \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Hang each SRAM clock pin on the tree at the level of the leaves: a buffer of the leaf kind, beside
# the nearest leaf buffer and fed from the same net. The SRAM pin takes 25 fF, and put on a leaf net
# it would make that leaf and its registers late by some 40 ps.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set clocked 0
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set driver $term
    } elseif {[$term isClocked] && ![[[$term getInst] getMaster] isBlock]} {
      incr clocked
    }
  }
  if {$driver ne "" && $clocked && [[[$driver getInst] getMaster] getType] eq "CORE"} {
    lappend leaves [$driver getInst]
  }
}
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf buffer for [$inst getName]"
  }
  set name clkbuf_sram_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [lindex [lmap term [$best getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
  [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $output
    }
  }
  $pin connect $output
  puts [format "clock tree: %s on %s beside %s, %.1f um away" [$inst getName] $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect

# Repair slew and load on the tree, and legalize the new buffers
estimate_parasitics -placement
repair_design
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# Repair setup and hold at both corners, then legalize
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/report_timing.tcl
source flow/report_clock.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
