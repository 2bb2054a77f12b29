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
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/report_timing.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DB)].v
