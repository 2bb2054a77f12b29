# Detailed route

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
lassign [split $::env(ROUTING_LAYERS) -] bottom top

# Route, and write the markers that remain
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $::env(REPORTS) 7_route_drc.rpt]
source $::env(PNR_HOOKS)
check_routed_wiring

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
