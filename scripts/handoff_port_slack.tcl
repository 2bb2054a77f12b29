# Port slack of the hand-off

set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc $::env(SDC)
set allowed $::env(ALLOW_SOURCE)

# Refuse every file outside the allowed folder.
# A hand-off session allows only the hand-off itself, so that a constraint file that still needs
# the budget helper, or any other file of the sign-off command, fails here as it would at integration.
set ::refused {}
if {$allowed ne ""} {
  set allowed [file normalize $allowed]
  rename source ::handoff_source_file
  proc source {args} {
    set path [file normalize [lindex $args end]]
    if {[string first "$::allowed_folder/" $path] != 0} {
      lappend ::refused $path
      error "port slack: refused to source $path, which is outside $::allowed_folder"
    }
    uplevel 1 [list ::handoff_source_file {*}$args]
  }
  set ::allowed_folder $allowed
}

# Load the hand-off at this corner alone
set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
set status [catch {read_sdc $sdc} message]
if {[llength $::refused]} {
  puts "port slack: refused [llength $::refused] sourced files: [join $::refused {, }]"
  puts "HANDOFF_PORT_SLACK FAIL $level $corner $sdc sources files outside the hand-off"
  exit 1
}
if {$status} {
  error $message
}
set_propagated_clock [all_clocks]

# Check that no helper came in and that each reference pin is one pin
if {$allowed ne ""} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      puts "HANDOFF_PORT_SLACK FAIL $level $corner $command is defined after reading $sdc"
      exit 1
    }
  }
  set in [open $sdc]
  set text [read $in]
  close $in
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
  foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> pin
    set found [get_pins -quiet [list $pin]]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $pin} {
      puts "HANDOFF_PORT_SLACK FAIL $level $corner reference pin $pin matches [llength $found] pins"
      exit 1
    }
    puts "port slack: reference pin $pin"
  }
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [ps [[lindex $ends 0] slack]]
}

# Write the worst setup and hold slack through every port
set out [open $::env(OUT) w]
puts $out "# $level at corner $corner under $sdc: worst slack in ps through each port"
puts $out [join {port direction setup hold} "\t"]
set count 0
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set through [list -from $port]
  } elseif {$direction eq "output"} {
    set through [list -to $port]
  } else {
    error "port slack: $name has direction $direction"
  }
  set setup [worst_slack -path_delay max {*}$through]
  set hold [worst_slack -path_delay min {*}$through]
  puts $out [join [list $name $direction $setup $hold] "\t"]
  incr count
}
close $out
puts "port slack: $level $corner, $count ports written to $::env(OUT)"
