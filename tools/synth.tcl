# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries, slow corner first so that its units hold
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Sources, partitions below the top stay as instances
read_rtl -top $top -include rtl {*}$::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# Keep every register of the source so that the outline and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
