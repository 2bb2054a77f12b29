# Fill, extraction and routed timing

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

# Fill every gap in the rows, and tie the fillers to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the layout before extraction
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# Extract and time at both corners
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef [file rootname $::env(OUT_DB)].spef
read_spef [file rootname $::env(OUT_DB)].spef
source flow/report_timing.tcl
source flow/report_clock.tcl
write_verilog [file rootname $::env(OUT_DB)].v
