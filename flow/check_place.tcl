# Placement checks

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set failures {}

# Read the constraints with every object query recording an empty answer, so that a constraint
# that matches nothing fails here and not only as a warning in a log
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::unchecked_$query
  proc $query args [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query $queries {
  rename $query {}
  rename ::unchecked_$query $query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
puts "check constraints: [llength $unmatched] queries that match nothing"

# Unconstrained endpoints, unclocked registers, loops and the like
source $::env(KIT_RC)
estimate_parasitics -placement
with_output_to_variable setup_text { check_setup -verbose }
set setup_text [string trim $setup_text]
if {$setup_text ne ""} {
  lappend failures "timing setup:\n$setup_text"
}
puts "check timing setup: [expr {$setup_text eq "" ? "clean" : "problems found"}]"

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name box
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
}
puts "check macros: [llength $macros] checked"

# Supplies: every supply pin on a supply net, and each supply net joined to its grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch { check_power_grid -net $supply -floorplanning } message]} {
    lappend failures "power grid of $supply: $message"
  }
}
puts "check supplies: $open_supplies supply pins without a net"

# Verdict
foreach failure $failures {
  puts "FAILED: $failure"
}
if {[llength $failures]} {
  puts "check placement: FAIL ([llength $failures] problems)"
  exit 1
}
puts "check placement: PASS"
