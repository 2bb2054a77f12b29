# Partition views for the top

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(KIT_RC)
estimate_parasitics -placement

# Timing view of this corner alone
set level $::env(LEVEL)
write_timing_model -library_name ${level}_$::env(CORNER) [file join $::env(OUT_DIR) ${level}_$::env(CORNER).lib]

# Abstract, once
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(OUT_DIR) $level.lef]
}
