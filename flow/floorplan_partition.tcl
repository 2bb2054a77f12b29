# Partition floorplan

set_thread_count $::env(THREADS)

# Kit, macros and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(KIT_RC)

# Outline, rows and tracks
lassign $::env(FLOORPLAN) width height
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $::env(KIT_TRACKS)

# SRAMs in groups of four, flush with the south edge. In each group a mirrored pair on the west faces
# east and a pair on the east faces west, so that all pin edges look into the logic column between
# them, and each pair keeps a pin-escape gap between its two SRAMs. Groups and columns share the width.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
if {![llength $srams] || [llength $srams] % 4} {
  error "partition floorplan: SRAMs come in groups of four, found [llength $srams]"
}
set groups [expr {[llength $srams] / 4}]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set escape_gap 5.04
set pair_width [expr {2 * $sram_width + $escape_gap}]
set column_width [expr {($width - 2 * $groups * $pair_width) / $groups}]
set columns {}
set x 0.0
for {set group 0} {$group < $groups} {incr group} {
  set places [list \
    [list $x MY] \
    [list [expr {$x + $sram_width + $escape_gap}] MY] \
    [list [expr {$x + $pair_width + $column_width}] R0] \
    [list [expr {$x + $pair_width + $column_width + $sram_width + $escape_gap}] R0]]
  foreach inst [lrange $srams [expr {4 * $group}] [expr {4 * $group + 3}]] place $places {
    lassign $place sram_x orientation
    place_macro -macro_name [$inst getName] -location [list $sram_x 0.0] -orientation $orientation
  }
  lappend columns [list [expr {$x + $pair_width}] [expr {$x + $pair_width + $column_width}]]
  set x [expr {$x + 2 * $pair_width + $column_width}]
}
puts [format "floorplan: %d SRAM groups, logic columns %.2f um wide" $groups $column_width]

# Keep-outs: the SRAMs with their halos are blocked for placement, so that global placement keeps
# the pin-escape gaps and the halo rows clear before the rows are legalized
lassign $::env(MACRO_HALO) halo_x halo_y
foreach inst $srams {
  set box [$inst getBBox]
  set margin_x [ord::microns_to_dbu $halo_x]
  set margin_y [ord::microns_to_dbu $halo_y]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]
}

# Rows, taps and end caps around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Ports on the north edge in M5 with the clock at the middle. The ports named for the south edge go
# there within the easternmost logic column, towards the block's output port.
set middle [expr {$width / 2}]
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} {
    continue
  }
  set to_south 0
  foreach pattern $::env(SOUTH_PINS) {
    if {[string match $pattern $name]} {
      set to_south 1
    }
  }
  if {$to_south} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names {clk} -region "top:[expr {$middle - 2}]-[expr {$middle + 2}]"
set_io_pin_constraint -pin_names $north -region top:*
if {[llength $south]} {
  lassign [lindex $columns end] column_west column_east
  set_io_pin_constraint -pin_names $south -region "bottom:[expr {$column_west + $halo_x}]-[expr {$column_east - $halo_x}]"
}
# Keep the pins on the north and south edges off the M5 straps of the power grid, which reach both.
# The offset is the centre of the first strap of each pair.
lassign $::env(PARTITION_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set exclusions {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  set span [format "%.3f-%.3f" [expr {$x - $strap_width / 2 - 0.15}] [expr {$x + 1.5 * $strap_width + $strap_spacing + 0.15}]]
  lappend exclusions -exclude top:$span -exclude bottom:$span
}
# Pins three tracks apart, so that the top's wires can land on neighbouring pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks {*}$exclusions

# Scan flops
source flow/scan_swap.tcl

write_db $::env(OUT_DB)
