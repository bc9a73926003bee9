# Spare cells

# Kinds and cells of one set. The library has no two-input multiplexer, so the AO22 with an inverter serves as one.
set spares_mix {
  nand2 NAND2xp5_ASAP7_75t_R nor2 NOR2xp33_ASAP7_75t_R inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R aoi22 AOI22xp5_ASAP7_75t_R oai22 OAI22xp5_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2xp5_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}

# Blocked boxes of the core: every macro grown by its halo and the clearance
proc spares_blocked_boxes {grow_x grow_y} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
        [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
    }
  }
  return $boxes
}

proc spares_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Whether a set fits at a place: clear of the blocked boxes and on one stretch of row
proc spares_fits {x y width height boxes spans core} {
  if {[spares_blocked $x $y $boxes] || [spares_blocked [expr {$x + $width}] [expr {$y + $height}] $boxes]} {
    return 0
  }
  set line [expr {($y - [$core yMin]) / $height}]
  if {![dict exists $spans $line]} {
    return 0
  }
  foreach span [dict get $spans $line] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Places of the first row or column of a lattice, centred on an extent
proc spares_lattice {low high pitch} {
  set count [expr {max(1, int(ceil(double($high - $low) / $pitch)))}]
  set first [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [expr {$first + $index * $pitch}]
  }
  return $places
}

# Places of the sets: a regular lattice over the core, each point that falls on a macro moved to the nearest free
# point outside it, and points that come closer than half a pitch to a kept one dropped
# The clearances keep sets off the pins along the core's edges and the macros' edges, where the wires to the pins
# need the rows.
proc spares_places {pitch halo clearance width height} {
  lassign $clearance clear_edge clear_x clear_y
  set core [[ord::get_db_block] getCoreArea]
  set x_low [expr {[$core xMin] + $clear_edge}]
  set x_high [expr {[$core xMax] - $clear_edge - $width}]
  set y_low [expr {[$core yMin] + $clear_edge}]
  set y_high [expr {[$core yMax] - $clear_edge - $height}]
  set boxes [spares_blocked_boxes [expr {$halo + $clear_x}] [expr {$halo + $clear_y}]]
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [expr {([$box yMin] - [$core yMin]) / $height}] [list [$box xMin] [$box xMax]]
  }
  set places {}
  foreach y [spares_lattice $y_low $y_high $pitch] {
    foreach x [spares_lattice $x_low $x_high $pitch] {
      set point [list $x $y]
      if {![spares_fits $x $y $width $height $boxes $spans $core]} {
        set point {}
        set best 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x + $width < $x0 || $x > $x1 || $y + $height < $y0 || $y > $y1} {
            continue
          }
          foreach candidate [list [list [expr {$x0 - $width}] $y] [list $x1 $y] \
              [list $x [expr {$y0 - $height}]] [list $x $y1]] {
            lassign $candidate cx cy
            if {$cx < $x_low || $cx > $x_high || $cy < $y_low || $cy > $y_high} {
              continue
            }
            if {![spares_fits $cx $cy $width $height $boxes $spans $core]} {
              continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$point eq "" || $distance < $best} {
              set point $candidate
              set best $distance
            }
          }
        }
        if {$point eq ""} {
          continue
        }
      }
      set near 0
      foreach kept $places {
        if {hypot([lindex $kept 0] - [lindex $point 0], [lindex $kept 1] - [lindex $point 1]) < $pitch / 2} {
          set near 1
        }
      }
      if {!$near} {
        lappend places $point
      }
    }
  }

  # Add a set at the point of the rows that lies farthest from every set, until each point is within reach
  # A strip of rows narrower than a pitch, such as one beside a macro, gets no lattice point of its own.
  set reach [expr {$::spares(reach_um) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set step [expr {$pitch / 6}]
  set free {}
  set open_boxes [spares_blocked_boxes $halo $halo]
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set line [expr {($y - [$core yMin]) / $height}]
    if {![dict exists $spans $line]} {
      continue
    }
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set on_row 0
      foreach span [dict get $spans $line] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set on_row 1
        }
      }
      if {$on_row && ![spares_blocked $x $y $open_boxes]} {
        lappend free [list $x $y]
      }
    }
  }
  while {1} {
    set worst ""
    set worst_distance 0
    foreach sample $free {
      lassign $sample x y
      set nearest ""
      foreach kept $places {
        set distance [expr {hypot([lindex $kept 0] + $width / 2 - $x, [lindex $kept 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst_distance} {
        set worst $sample
        set worst_distance $nearest
      }
    }
    if {$worst eq "" || $worst_distance <= $reach} {
      break
    }
    lassign $worst sample_x sample_y
    set y [expr {max($y_low, min($y_high, $sample_y))}]
    set found 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set x [expr {max($x_low, min($x_high, $sample_x - $width / 2 + $shift * $width / 8))}]
      if {[spares_fits $x $y $width $height $boxes $spans $core]} {
        set found 1
        break
      }
    }
    if {!$found} {
      set free [lsearch -all -inline -not -exact $free $worst]
      continue
    }
    lappend places [list $x $y]
  }
  return $places
}

# Region whose boundary holds a point
proc spares_region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

# Put one set of spare cells at every place of a lattice
# Every input, the flop's clock included, is tied low by the set's own tie cell, and every output is left open. The
# gates are set dont_touch so that no repair takes or resizes them. The flop is not, since a dont_touch register stops
# the tree builder, but with its clock tied it is in no path that a repair could change.
proc spares_insert {} {
  global spares macros spares_mix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {int($spares(pitch_um) * $dbu)}]
  set halo [expr {int($macros(halo_um) * $dbu)}]
  set clearance [lmap value $spares(clearance_um) {expr {int($value * $dbu)}}]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]

  # Width of one set
  set width 0
  foreach {kind master_name} $spares_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    incr width [$master getWidth]
  }

  set places [spares_places $pitch $halo $clearance $width $row_height]
  set number 0
  set gates {}
  foreach place $places {
    lassign $place x y
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set prefix [format "spare_%03d" $number]
    set region [spares_region_at $x $y]

    # Tie cell and its net
    set tie [odb::dbInst_create $block [$db findMaster [dict get $spares_mix tielo]] ${prefix}_tielo]
    set net [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm L] connect $net

    # Cells of the set, side by side in one row
    set left $x
    foreach {kind master_name} $spares_mix {
      if {$kind eq "tielo"} {
        set inst $tie
      } else {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      if {$region ne ""} {
        $region addInst $inst
      }
      incr left [[$inst getMaster] getWidth]
      if {$kind ne "flop"} {
        lappend gates [$inst getName]
      }
    }
    incr number
  }
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets spare_*_lo]
  flow_note "spares: $number sets of [expr {[llength $spares_mix] / 2}] cells on a [format %.1f $spares(pitch_um)] um lattice"
}

# Fix the spare cells where legalization put them, so no later step moves them
proc spares_fix {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  flow_note "spares: $fixed cells fixed in place"
}
