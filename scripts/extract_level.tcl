# Netlist and parasitics of one level for flat timing

set_thread_count $::env(THREADS)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
if {$estimate} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_db $::env(IN_DB)
puts "extract: $::env(LEVEL) from $::env(IN_DB)"

# Extract with the kit's rules, or estimate from placement where the level is not routed yet
if {$estimate} {
  source $::env(KIT_RC)
  estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
  puts "extract: $::env(LEVEL) parasitics ESTIMATED from placement"
} else {
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $::env(OUT_SPEF)
}

# Write the netlist of the same database, without fill and tap cells
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
puts "extract: $::env(LEVEL) written to $::env(OUT_SPEF) and $::env(OUT_NETLIST)"
