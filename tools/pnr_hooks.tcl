# Place and route hooks

# Write a partition's abstract, keeping the shapes within edge_detail um of the edge as drawn and
# hardly grown, so that the top can land on the pins with legal spacing
proc write_partition_abstract {lef_file edge_detail} {
  write_abstract_lef -bloat_factor 1 -edge_detail $edge_detail $lef_file
}

# Check the routed wiring for opens and dead ends by metal alone
proc check_routed_wiring {} {
  check_wiring
}
