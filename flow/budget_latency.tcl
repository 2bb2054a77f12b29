# Partition clock latency for the budget views

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef [file rootname $::env(IN_DB)].spef

# Read the constraints the views are written from, with the tree built, and take the mean clock
# arrival at the registers that the port budgets count from
set ::clock_tree_built 1
read_sdc $::env(SDC)
set latency [mean_clock_arrival clk]
set channel [open $::env(OUT) w]
puts $channel [format "%s %s %.2f" $::env(LEVEL) $::env(CORNER) $latency]
close $channel
puts [format "budget views: %s %s mean register clock arrival %.1f ps" $::env(LEVEL) $::env(CORNER) $latency]
