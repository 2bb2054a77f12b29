# Top power grid

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the top's own rows, M5 straps close enough that every channel between partitions holds
# one (they stop where a partition's abstract blocks M5), and M8 and M9 straps over the whole die
# for the chip's bumps. The vias above M6 take the deck's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $::env(TOP_M5_STRAPS) width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Hold the M5 to M8 stacks to seven cuts at 0.08 um. A full stack under a 1.6 um M8 strap leaves an M6
# pad taller than M6's 0.64 um width limit, and its V6 cuts closer than their 0.045 um spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M7 straps over each, joined down to its M6 straps and up to the M8 straps where they
# cross. M6 and M8 both run east-west, and vias straight between them would lay M7 bars along the
# whole width of each partition, which close M7 to every wire that crosses a partition. The top's
# own straps keep the partitions' placement halo, so that their via stacks stay clear of those of
# the partitions' grid where an M8 strap crosses a partition edge.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
lassign $::env(PARTITION_HALO) halo_x halo_y
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters] \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.34 0.08}

pdngen

# Trim the M9 straps and their pins to the die. The grid generator ends them 9 nm past the north and
# south edges, and the abstract would carry those ends as pins outside the outline. The rails on M1
# and M2 stay centred on the die's edges, as the rows need.
set block [ord::get_db_block]
set die [$block getDieArea]
set trimmed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x1 [expr {max([$box xMin], [$die xMin])}]
      set y1 [expr {max([$box yMin], [$die yMin])}]
      set x2 [expr {min([$box xMax], [$die xMax])}]
      set y2 [expr {min([$box yMax], [$die yMax])}]
      if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape $direction
      incr trimmed
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set outside 0
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$box getTechLayer] getName] eq "M9" && ([$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
          || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax])} {
        set outside 1
      }
    }
    if {!$outside} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach entry $boxes {
      lassign $entry layer x1 y1 x2 y2
      if {[$layer getName] ne "M9"} {
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        continue
      }
      odb::dbBox_create $bpin $layer [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
        [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]
    }
    $bpin setPlacementStatus $status
    incr trimmed
  }
}
puts "power grid: $trimmed supply shapes and pins trimmed to the die"

write_db $::env(OUT_DB)
