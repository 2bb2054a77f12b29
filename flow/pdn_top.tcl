# Top power grid

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the top's own rows, M5 straps close enough that every channel between partitions holds
# one (they stop where a partition's abstract blocks M5), and M8 and M9 straps over the whole die
# for the chip's bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 straps joined up to the M8 straps; the M6 to M7 cuts at the deck's spacing
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters] -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M8} -cut_pitch {0.34 0.08}

pdngen

write_db $::env(OUT_DB)
