# Global placement

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Place, with timing and routability both driving
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Repair slew, capacitance and fanout, scan enable included
estimate_parasitics -placement
repair_design

# Checkpoint, with the netlist for the equivalence check and a DEF for the floorplan check
write_db $::env(OUT_DB)
set stem [file rootname $::env(OUT_DB)]
write_verilog $stem.v
write_def $stem.def
