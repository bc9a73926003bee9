# Scan insertion

# Scan twin of a plain flop master, or an empty string
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFLQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFLx${drive}_$suffix
  }
  return ""
}

proc scan_excluded {name} {
  global scan
  foreach pattern $scan(exclude) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every plain flop for its scan twin, leaving SI and SE open until stitching
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![string match "DFF*" $master_name]} {
      continue
    }
    set name [$inst getName]
    set twin_name [scan_twin_name $master_name]
    if {[scan_excluded $name] || $twin_name eq ""} {
      lappend kept "$name ($master_name)"
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no master $twin_name"
    }

    # Rebuild the flop, since the twin has pins that the plain flop lacks
    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus $status
    }
    incr swapped
  }
  flow_note "scan: $swapped flops swapped, [llength $kept] kept off the chains"
  foreach line $kept {
    flow_note "scan:   kept $line"
  }
  return $swapped
}

# Scan flops with their centres
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Clock gate that drives a flop, or the root clock for a flop on no gate
proc scan_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return root
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return root
}

# Keep the flops of one clock gate together, in the order of the strip
# Each gate gets its own branch of the tree, and a shift path from one branch to another meets the skew between them,
# which takes hold buffers. The groups follow one another by the mean place of their flops in the strip.
proc scan_group_by_gate {order} {
  return [scan_group $order [lmap flop $order {scan_clock_group [lindex $flop 0]}]]
}

# Items gathered by key, the groups in the order of their members' mean place in the list
proc scan_group {items keys} {
  set members [dict create]
  set positions [dict create]
  set index 0
  foreach item $items key $keys {
    dict lappend members $key $item
    dict lappend positions $key $index
    incr index
  }
  set ranked {}
  dict for {key places} $positions {
    lappend ranked [list $key [expr {double([tcl::mathop::+ {*}$places]) / [llength $places]}]]
  }
  set grouped {}
  foreach entry [lsort -real -index 1 $ranked] {
    lappend grouped {*}[dict get $members [lindex $entry 0]]
  }
  return $grouped
}

# Order flops in a strip as a U: north on the west half, back south on the east half
proc scan_order_strip {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set rows [dict create]
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      lappend order {*}$row
    }
  }
  return $order
}

proc scan_net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a cell that drives nothing, and the ties and buffers behind it that are then unused
proc scan_remove_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[[$driver getInst] getMaster] getName]]} {
      set cell [$driver getInst]
      $driver disconnect
      scan_remove_driver $cell
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Drive an output port from a net through a buffer, in place of its tie cell
proc scan_drive_port {port_name net buffer_master} {
  set block [ord::get_db_block]
  set port_net [scan_net_of_port $port_name]
  set bterm [$block findBTerm $port_name]

  # Give the port a net of its own where one tie serves several ports
  if {[llength [$port_net getBTerms]] > 1} {
    $bterm disconnect
    regexp {[0-9]+} $port_name index
    set port_net [odb::dbNet_create $block scan_out_net_$index]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      scan_remove_driver $driver
    }
  }
  regexp {[0-9]+} $port_name index
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - 300)}]
  $buffer setPlacementStatus PLACED
}

# Block input pin that a net reaches, through the port's buffers
proc scan_block_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return $iterm
    }
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [scan_block_pin $output]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Bring a hardened block's chain out from its scan output pin to a port of ours
proc scan_pass_block_chains {} {
  global scan
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $scan(buffer)]
  set free {}
  foreach port [lsort -dictionary [get_ports -quiet scan_in*]] {
    set name [get_name $port]
    regexp {\[([0-9]+)\]} $name -> index
    set block_pin [scan_block_pin [scan_net_of_port $name]]
    if {$block_pin eq ""} {
      lappend free $index
      continue
    }
    set inst [$block_pin getInst]
    set out_name [string map {scan_in scan_out} [[$block_pin getMTerm] getName]]
    set out_pin [$inst findITerm $out_name]
    set out_net [$out_pin getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block scan_block_[$inst getName]_$index]
      $out_pin connect $out_net
    }
    scan_drive_port scan_out\[$index\] $out_net $buffer_master
    flow_note "scan: port $index carries the chain of [$inst getName] [[$block_pin getMTerm] getName]"
  }
  return $free
}

# Stitch chains by location, inverting from QN to SI at each step
proc scan_stitch {} {
  global scan
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ports [scan_pass_block_chains]
  set flops [scan_flops]
  set count [llength $flops]
  set needed [expr {($count + $scan(max_length) - 1) / $scan(max_length)}]
  flow_note "scan: $count scan flops need $needed chains of at most $scan(max_length); [llength $ports] ports are free"

  # Stitch the ports that exist even when the flops overfill them, so placement goes on and the floorplan check fails
  if {$needed > [llength $ports]} {
    flow_note "scan: WARNING $count flops overfill [llength $ports] chains of $scan(max_length)"
  }

  # Cut the core into one upright strip per chain
  set chains [llength $ports]
  set per_chain [expr {($count + $chains - 1) / $chains}]
  set strips {}
  set by_x [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend strips [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }

  set band [expr {int($scan(band_um) * [$block getDbUnitsPerMicron])}]
  set buffer_master [$db findMaster $scan(buffer)]
  foreach strip $strips index $ports {
    set order [scan_group_by_gate [scan_order_strip $strip $band]]
    set previous [scan_net_of_port scan_in\[$index\]]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_net_[$inst getName]]
        [$inst findITerm QN] connect $previous
      }
    }
    scan_drive_port scan_out\[$index\] $previous $buffer_master
    set groups [llength [lsort -unique [lmap flop $order {scan_clock_group [lindex $flop 0]}]]]
    flow_note "scan: chain $index has [llength $order] flops on $groups clock branches"
  }
}

# Split loads in two by the median of their longer spread until each group fits one buffer
proc scan_cluster {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_cluster [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [scan_cluster [lrange $sorted $half end] $fanout]]
}

# Build a buffer tree on the scan enable, level by level, from the loads up
proc scan_enable_tree {} {
  global scan
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [scan_net_of_port $scan(enable)]
  set master [$db findMaster $scan(enable_buffer)]

  # Take out buffers that placement put on the clock gates' test enables, so the tree below reaches every load
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match "BUF*" [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $root
          }
        }
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
      break
    }
  }
  flow_note "scan: $removed buffers taken off the enable"

  # Connect every scan flop's SE to the enable
  foreach flop [scan_flops] {
    set iterm [[lindex $flop 0] findITerm SE]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $root
    }
  }

  set loads {}
  foreach iterm [$root getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend loads [list $iterm $x $y]
  }
  flow_note "scan: enable has [llength $loads] loads"

  set level 0
  while {[llength $loads] > $scan(enable_fanout)} {
    set next {}
    set index 0
    foreach group [scan_cluster $loads $scan(enable_fanout)] {
      # Keep instance and net names apart, since a Verilog reader refuses a cell named like a wire
      set name scan_enable_${level}_$index
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]

      # Put the buffer at the load nearest the centre, which keeps it off the macros and out of the channels
      set best -1
      foreach load $group {
        set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $load
        }
      }
      set x [lindex $nearest 1]
      set y [lindex $nearest 2]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $input $x $y]
      incr index
    }
    flow_note "scan: enable level $level has $index buffers"
    set loads $next
    incr level
  }
}

# First scan input on a net, through the buffers that repair put on it, or the scan output buffer at the chain's end
proc scan_next_stop {net} {
  set queue [list $net]
  set buffers {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [[$inst getMaster] isBlock]} {
        return [list flop $iterm $net $buffers]
      }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        return [list end $iterm $net $buffers]
      }
      if {[string match "BUF*" [[$inst getMaster] getName]] && [$inst findITerm Y] ne "NULL"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
          lappend buffers [$inst getName]
        }
      }
    }
  }
  return ""
}

# Remove a buffer that drives nothing, and the buffers behind it that then drive nothing
proc scan_prune_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        return 0
      }
    }
    if {[llength [$output getBTerms]] > 0} {
      return 0
    }
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  set removed 1
  if {$input ne "NULL"} {
    foreach iterm [$input getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match "BUF*" [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
        incr removed [scan_prune_buffer $driver]
      }
    }
  }
  return $removed
}

# Stitch each chain of the level's own flops again with the flops of one clock net together
# The tree builder copies clock gates and spreads the registers of one gate over several leaves. Consecutive flops on
# two leaves meet the skew between the leaves in every shift cycle, which hold repair pays for, so after the tree each
# chain keeps the flops of a leaf together. The groups follow one another by the mean place of their flops in the
# chain, so the wires stay short. Chains that pass through a block are left as they are.
proc scan_restitch_by_clock {} {
  set block [ord::get_db_block]
  set restitched 0
  set moved 0
  set pruned 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set members {}
    set head ""
    set tail ""
    set buffers {}
    set net [$bterm getNet]
    set through_block 0
    while {1} {
      set stop [scan_next_stop $net]
      if {$stop eq ""} {
        break
      }
      lassign $stop kind iterm stop_net stop_buffers
      lappend buffers {*}$stop_buffers
      if {$kind eq "end"} {
        set tail $iterm
        break
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set through_block 1
        break
      }
      if {$head eq ""} {
        set head $stop_net
      }
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$through_block || $tail eq "" || [llength $members] < 2} {
      continue
    }

    # Group by clock net, in the order of each group's mean place in the chain
    set order [scan_group $members [lmap inst $members {[[$inst findITerm CLK] getNet] getName}]]
    if {$order eq $members} {
      continue
    }

    # Connect each scan input to the flop before it, and the scan output to the new last flop
    set previous $head
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne $previous} {
        $scan_in disconnect
        $scan_in connect $previous
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne $previous} {
      $tail disconnect
      $tail connect $previous
    }
    foreach name [lsort -unique $buffers] {
      set buffer [$block findInst $name]
      if {$buffer ne "NULL"} {
        incr pruned [scan_prune_buffer $buffer]
      }
    }
    incr restitched
  }
  flow_note "scan: $restitched chains stitched again by clock net, $moved scan inputs moved, $pruned buffers removed"
}
