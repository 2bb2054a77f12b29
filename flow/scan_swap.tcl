# Scan flop swap

# Replace each plain flop by the scan flop of the same drive and threshold. Both store the complement
# of D and drive QN, so with SE low the function is unchanged. The flops with an asynchronous reset
# are the synchronizers, which stay plain. SI takes the flop's own output until the chains are
# stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach pin {CLK D QN} {
    set net [dict get $pins $pin]
    if {$net ne "NULL" && $net ne ""} {
      [$scan findITerm $pin] connect $net
    }
  }
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL" || $output eq ""} {
    set output [odb::dbNet_create $block ${name}_scan_out]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
