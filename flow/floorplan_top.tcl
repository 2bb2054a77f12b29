# Top floorplan

set_thread_count $::env(THREADS)

# Kit, partition abstracts and netlist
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

# Partitions from west to east in the order of the data flow: the lanes by instance name, then the
# histogram
set block [ord::get_db_block]
set lanes {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "ofe_lane"} {
    lappend lanes [list [$inst getName] $inst]
  } else {
    lappend others [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [concat [lsort -dictionary -index 0 $lanes] [lsort -dictionary -index 0 $others]] { lindex $entry 1 }]

# Outline: the north strip over every partition, the west band and the channels between them, and the
# south strip under the tallest
lassign $::env(TOP_STRIPS) north south west channel east
set width $west
set tallest 0.0
foreach inst $partitions {
  set master [$inst getMaster]
  set width [expr {$width + [ord::dbu_to_microns [$master getWidth]] + $channel}]
  set tallest [expr {max($tallest, [ord::dbu_to_microns [$master getHeight]])}]
}
set width [expr {$width - $channel + $east}]
set height [expr {$south + $tallest + $north}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $::env(KIT_TRACKS)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
puts [format "floorplan: die %.2f x %.2f um, %d partitions" $width $height [llength $partitions]]

# Partitions hang from the north strip so that their north-edge pins face it
set x $west
set top_edge [expr {$height - $north}]
foreach inst $partitions {
  set master [$inst getMaster]
  set y [expr {$top_edge - [ord::dbu_to_microns [$master getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]] + $channel}]
}

# Route blockages over the partitions on M1 to M6, so that only M7 crosses them. A band along the
# north and south edges stays open for the wires that land on the partitions' pins.
set tech [ord::get_db_tech]
set band [ord::microns_to_dbu 0.1]
foreach inst $partitions {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [expr {[$box yMin] + $band}] \
      [$box xMax] [expr {[$box yMax] - $band}]
  }
}

# Rows, taps and end caps in the strips, band and channels
lassign $::env(PARTITION_HALO) halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Ports: events on the north edge's western third, histograms on the south edge's eastern third,
# clock and reset at the north centre, test in the north middle third, register port on the west
set third [expr {$width / 3}]
set middle [expr {$width / 2}]
set groups [dict create events {} histogram {} centre {} test {} register {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    ev_* { dict lappend groups events $name }
    hist_* { dict lappend groups histogram $name }
    clk - rst_n { dict lappend groups centre $name }
    scan_* - test_mode { dict lappend groups test $name }
    default { dict lappend groups register $name }
  }
}
set_io_pin_constraint -pin_names [dict get $groups events] -region "top:0-$third"
set_io_pin_constraint -pin_names [dict get $groups histogram] -region "bottom:[expr {$width - $third}]-$width"
set_io_pin_constraint -pin_names [dict get $groups centre] -region "top:[expr {$middle - 3}]-[expr {$middle + 3}]"
set_io_pin_constraint -pin_names [dict get $groups test] -region "top:$third-[expr {$width - $third}]"
set_io_pin_constraint -pin_names [dict get $groups register] -region left:*
# Keep the pins on the north and south edges off the M5 straps of the power grid, which reach both.
# The offset is the centre of the first strap of each pair.
lassign $::env(TOP_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set exclusions {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  set span [format "%.3f-%.3f" [expr {$x - $strap_width / 2 - 0.15}] [expr {$x + 1.5 * $strap_width + $strap_spacing + 0.15}]]
  lappend exclusions -exclude top:$span -exclude bottom:$span
}
place_pins -hor_layers M4 -ver_layers M5 {*}$exclusions

# Scan flops
source flow/scan_swap.tcl

write_db $::env(OUT_DB)
