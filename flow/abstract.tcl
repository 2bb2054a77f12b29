# Views of one level for the level above

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef [file rootname $::env(IN_DB)].spef

# Propagate the clocks here as well. Only the budget helper sets them propagated, and without it the
# writer takes the clocks as ideal and the view loses its clock tree latency.
set_propagated_clock [all_clocks]

# Timing view of this corner and mode alone, named without the mode for the functional one
set level $::env(LEVEL)
set view_name ${level}_$::env(CORNER)
if {[info exists ::env(MODE)] && $::env(MODE) ne "func"} {
  append view_name _$::env(MODE)
}
set view [file join $::env(OUT_DIR) $view_name.lib]
write_timing_model -library_name $view_name $view

# Take the arcs of a reset's assertion from a second view timed through the registers' asynchronous
# set and clear, which the timer leaves out by default. Without it, a reset that reaches an output
# through a synchronizer's clear has no arc (rst_n to reg_ack) or only the short one through the
# test mode bypass (rst_n to ev_ready and hist_valid). Only the unclocked arcs are taken, because
# that view also has clock paths through the clear pins, which start at a synchronizer's clock edge.
# That edge only releases the reset, and a release changes no register through its clear.
set reset_view [file join $::env(OUT_DIR) $view_name.reset.lib]
set ::sta_preset_clear_arcs_enabled 1
write_timing_model -library_name $view_name $reset_view
set ::sta_preset_clear_arcs_enabled 0
puts [exec python3 [file join [file dirname [info script]] .. scripts reset_arcs.py] --view $view --reset-view $reset_view]
file delete $reset_view

# Record the register that the port budgets count from, with its early and late clock arrival under
# this session's derates and the neighbour's drive on the clock ports, as sign-off measures it. The
# view holds only the least and greatest latency from an undriven clock pin, so a reader that times
# the ports against the budgets needs this reference to read no more slack than flat timing does.
# The drive is set only now, since it would count into every arc of the view.
source $::env(DRIVE)
set reference [open [file join $::env(OUT_DIR) $view_name.reference] w]
puts $reference "# Budget reference of $view_name: clock arrival in ps at the register nearest the mean, derated, clock ports driven as in $::env(DRIVE)"
puts $reference [join {clock pin early late mean} "\t"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "abstract: no reference register for $name"
  }
  set pin [lindex $words 3]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "abstract: unparsed arrival of [get_full_name $pin]: $text"
  }
  puts $reference [join [list $name [get_full_name $pin] $early $late [format %.3f [mean_clock_arrival $name]]] "\t"]
}
close $reference

# Abstract, once. Shapes within 1 um of the edge are kept nearly as drawn, so that the top can land
# on the pins with legal spacing, and the rest of each layer in use is closed.
if {$view_name eq "${level}_SS"} {
  set edge_detail 1.0
  set lef_file [file join $::env(OUT_DIR) $level.lef]
  source $::env(PNR_HOOKS)
  write_partition_abstract $lef_file $edge_detail

  # Extend each signal pin over its own wire and via pads on the pin layer within the edge band.
  # Written as obstructions, these continue the pin's metal past its end, and the end-of-line
  # keep-out of a top wire that lands on the pin then reads them as a foreign shape (M5's
  # LEF58_EOLKEEPOUT). The router's own check does not apply that rule to a block's obstructions,
  # and only sign-off's routing check finds it.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band [expr {round($edge_detail * $units)}]
  set inner [list [expr {[$die xMin] + $band}] [expr {[$die yMin] + $band}] \
    [expr {[$die xMax] - $band}] [expr {[$die yMax] - $band}]]
  set shape [odb::dbShape]
  set extensions [dict create]
  set whole_nets [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }

    # Gather the net's shapes in the band, by layer
    set net_shapes [dict create]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        set boxes {}
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {[$via_box xMin] + $origin_x}] [expr {[$via_box yMin] + $origin_y}] \
              [expr {[$via_box xMax] + $origin_x}] [expr {[$via_box yMax] + $origin_y}]]
          }
        }
      } else {
        set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        dict lappend whole_nets [$bterm getName] $layer [list $x1 $y1 $x2 $y2]
        lassign $inner ix1 iy1 ix2 iy2
        if {$x1 >= $ix1 && $y1 >= $iy1 && $x2 <= $ix2 && $y2 <= $iy2} {
          continue
        }
        if {$x1 < $ix1 && $x2 > $ix1 || $x1 < $ix2 && $x2 > $ix2 || $y1 < $iy1 && $y2 > $iy1 || $y1 < $iy2 && $y2 > $iy2} {
          continue
        }
        dict lappend net_shapes $layer [list $x1 $y1 $x2 $y2]
      }
    }

    # Take those that touch the pin, directly or through one another
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        if {![dict exists $net_shapes $layer]} {
          continue
        }
        set candidates [dict get $net_shapes $layer]
        set frontier [list [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
        while {[llength $frontier]} {
          set next {}
          set rest {}
          foreach candidate $candidates {
            lassign $candidate bx1 by1 bx2 by2
            set touching 0
            foreach box $frontier {
              lassign $box ax1 ay1 ax2 ay2
              if {$bx1 <= $ax2 && $ax1 <= $bx2 && $by1 <= $ay2 && $ay1 <= $by2} {
                set touching 1
                break
              }
            }
            if {$touching} {
              lappend next $candidate
              dict lappend extensions [$bterm getName] $layer $candidate
            } else {
              lappend rest $candidate
            }
          }
          set candidates $rest
          set frontier $next
        }
      }
    }
  }

  # Group the extensions by layer, each group with its bounding box and the whole net's shapes on
  # that layer, in microns from the origin
  set groups {}
  dict for {name entries} $extensions {
    foreach {kind source} [list boxes $entries net_boxes [dict get $whole_nets $name]] {
      set $kind [dict create]
      foreach {layer box} $source {
        lassign $box x1 y1 x2 y2
        dict lappend $kind $layer [lmap value [list [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}] \
          [expr {$x2 - [$die xMin]}] [expr {$y2 - [$die yMin]}]] { expr {double($value) / $units} }]
      }
    }
    dict for {layer rects} $boxes {
      set bounds [lindex $rects 0]
      foreach rect $rects {
        lassign $bounds bx1 by1 bx2 by2
        lassign $rect x1 y1 x2 y2
        set bounds [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
      }
      lappend groups [list $name $layer $bounds $rects [dict get $net_boxes $layer]]
    }
  }

  # Whether a rectangle is covered by a list of rectangles: cut it at their edges and look for a
  # piece outside them all
  proc covered {box rects} {
    lassign $box x1 y1 x2 y2
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    foreach rect $rects {
      lassign $rect rx1 ry1 rx2 ry2
      foreach value [list $rx1 $rx2] {
        if {$value > $x1 && $value < $x2} { lappend xs $value }
      }
      foreach value [list $ry1 $ry2] {
        if {$value > $y1 && $value < $y2} { lappend ys $value }
      }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set cx [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
      for {set j 1} {$j < [llength $ys]} {incr j} {
        set cy [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
        set inside 0
        foreach rect $rects {
          lassign $rect rx1 ry1 rx2 ry2
          if {$cx > $rx1 && $cx < $rx2 && $cy > $ry1 && $cy < $ry2} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          return 0
        }
      }
    }
    return 1
  }

  # Rewrite the abstract with the extensions in the ports. An obstruction that touches an extension
  # is dropped where the extension covers it and kept where the pin's wire goes on past the band.
  # Any other is a bridge that the writer drew across the gap to a neighbour (vote2_valid of the
  # histogram, 0.072 um from a wire end), and is trimmed back to 0.048 um from the extension, the
  # reach of the keep-out. The checker reads even an obstruction flush with the pin's end.
  set reach 0.048
  set channel [open $lef_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set channel [open $lef_file w]
  set pin ""
  set section none
  set added 0
  set trimmed 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set section pin
    } elseif {[regexp {^  OBS$} $line]} {
      set section obstruction
    }
    regexp {^(\s+)LAYER (\S+) ;} $line -> indent layer
    if {$section eq "pin" && [regexp {^    END$} $line]} {
      foreach group $groups {
        lassign $group name group_layer bounds rects
        if {$name eq $pin} {
          foreach rect $rects {
            puts $channel "      LAYER $group_layer ;"
            puts $channel "        RECT  [join $rect] ;"
            incr added
          }
        }
      }
    }
    if {$section eq "obstruction" && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
      set pieces [list [list $x1 $y1 $x2 $y2]]
      foreach group $groups {
        lassign $group name group_layer bounds rects net_rects
        lassign $bounds bx1 by1 bx2 by2
        if {$group_layer ne $layer || $x1 > $bx2 || $bx1 > $x2 || $y1 > $by2 || $by1 > $y2} {
          continue
        }
        set touches 0
        foreach rect $rects {
          lassign $rect rx1 ry1 rx2 ry2
          if {$x1 <= $rx2 && $rx1 <= $x2 && $y1 <= $ry2 && $ry1 <= $y2} {
            set touches 1
          }
        }
        if {!$touches} {
          continue
        }
        if {[covered [list $x1 $y1 $x2 $y2] $rects]} {
          set pieces {}
          break
        }
        if {[covered [list $x1 $y1 $x2 $y2] $net_rects]} {
          continue
        }

        # Cut each extension, grown by the reach, out of the pieces left so far
        foreach rect $rects {
          lassign $rect rx1 ry1 rx2 ry2
          set gx1 [expr {$rx1 - $reach}]
          set gy1 [expr {$ry1 - $reach}]
          set gx2 [expr {$rx2 + $reach}]
          set gy2 [expr {$ry2 + $reach}]
          set remaining {}
          foreach piece $pieces {
            lassign $piece px1 py1 px2 py2
            if {$px1 >= $gx2 || $gx1 >= $px2 || $py1 >= $gy2 || $gy1 >= $py2} {
              lappend remaining $piece
              continue
            }
            set cx1 [expr {max($px1, $gx1)}]
            set cx2 [expr {min($px2, $gx2)}]
            foreach candidate [list [list $px1 $py1 $gx1 $py2] [list $gx2 $py1 $px2 $py2] \
                [list $cx1 $py1 $cx2 $gy1] [list $cx1 $gy2 $cx2 $py2]] {
              lassign $candidate qx1 qy1 qx2 qy2
              if {$qx2 - $qx1 > 1e-6 && $qy2 - $qy1 > 1e-6} {
                lappend remaining $candidate
              }
            }
          }
          set pieces $remaining
        }
      }
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x1 $y1 $x2 $y2]} {
        incr trimmed
        foreach piece $pieces {
          puts $channel [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
        }
        continue
      }
    }
    puts $channel $line
  }
  close $channel
  puts "abstract: $added shapes added to [dict size $extensions] pins, $trimmed obstructions trimmed"
}
