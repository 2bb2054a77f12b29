# Detailed placement and placed timing

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Put a buffer on every port that switches, after the scan chains are stitched to theirs
buffer_ports -inputs -outputs

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup on the placed wires, then legalize what moved
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# Put back a buffer on any switching port that the repair left without one, and hold it. The repair can
# turn a port's only buffer into an inverter pair, as it did with the top's rst_n, which leaves the port
# driving logic.
set block [ord::get_db_block]
set clock_ports [lmap port [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]] {get_full_name $port}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    lappend others [[$iterm getInst] getMaster]
  }
  if {[llength $others] == 1 && [string match BUF* [[lindex $others 0] getName]]} {
    continue
  }
  if {![llength $others] || [lsearch -exact [lmap master $others {$master isBlock}] 1] >= 0} {
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net]
  $buffer setDoNotTouch 1
  puts "port buffer: [$bterm getName]"
}

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/report_timing.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DB)].v
