# Global route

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
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route, with some of each layer's tracks kept for the detailed router's pin access. M5 and M6 keep
# fewer, because over the SRAMs they are the only layers left, and every wire between the
# histogram's logic columns crosses there on M6.
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M5-M6 $::env(ROUTING_ADJUSTMENT_UPPER)
global_route -congestion_report_file [file join $::env(REPORTS) 6_groute_congestion.rpt]

# Repair slew and load, then setup and hold, on the routed estimates, and route what changed. The
# slew margin covers most of what extraction adds to the estimates: at 20% three long histogram nets
# came out up to 7% over the limit after extraction. The post-route repair takes what remains.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# Repair slew and load once more on the new routes. The changed nets are rerouted around the
# congestion of the histogram's logic columns, and some of the long ones between its columns came
# out over the limit.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# Reports
estimate_parasitics -global_routing
source flow/report_timing.tcl
source flow/report_clock.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
