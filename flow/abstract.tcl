# Partition views for the top

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef [file rootname $::env(IN_DB)].spef

# Timing view of this corner alone
set level $::env(LEVEL)
write_timing_model -library_name ${level}_$::env(CORNER) [file join $::env(OUT_DIR) ${level}_$::env(CORNER).lib]

# Abstract, once. Shapes within 1 um of the edge are kept as drawn and hardly grown, so that the top
# can land on the pins with legal spacing, and the rest of each layer in use is closed.
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_factor 1 -edge_detail 1.0 [file join $::env(OUT_DIR) $level.lef]
}
