# Clock tree steps

# Take the SRAMs off the clock, so the tree builder does not give them a tree of their own
proc clock_detach_macros {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  flow_note "clock: [llength $detached] SRAM clock pins taken off the clock"
  return $detached
}

# Leaf nets of the buffered tree below a net that clock registers, gated branches left out
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match "BUF*" $master_name]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match "ICG*" $master_name]} {
        incr registers
      }
    }
    if {$registers > 0 && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM on the nearest leaf net of its own clock's tree
# An SRAM clock pin loads a leaf as much as dozens of registers, so with leaf_master given, the chosen leaf's driver
# is swapped to that stronger buffer to keep the registers' clock slew in bounds.
proc clock_attach_macros {detached {leaf_master ""}} {
  foreach entry $detached {
    lassign $entry iterm root
    set leaves [clock_leaves $root]
    if {[llength $leaves] == 0} {
      $iterm connect $root
      flow_note "clock: [[$iterm getInst] getName] back on [$root getName], which has no leaves"
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net $leaves {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [[$driver getInst] getLocation] x y
        }
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    flow_note "clock: [[$iterm getInst] getName] on [$best getName]"

    # Strengthen the leaf driver
    if {$leaf_master eq ""} {
      continue
    }
    foreach driver [$best getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
        flow_note "clock: [$inst getName] from [[$inst getMaster] getName] to $leaf_master"
        $inst swapMaster [[ord::get_db] findMaster $leaf_master]
      }
    }
  }
}

# Move clock pins up the built tree
# The tree is walked up from the first pin's leaf, buffer by buffer, to the root or a clock gate. Each pin, given
# with a level count, goes onto the net that many buffers above that leaf.
proc clock_find_pin {pattern pin_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock: [llength $found] instances match $pattern"
  }
  return [[lindex $found 0] findITerm $pin_name]
}

proc clock_move_up {pins} {
  set net [[clock_find_pin {*}[lrange [lindex $pins 0] 0 1]] getNet]
  set path [list $net]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }

  set left {}
  foreach entry $pins {
    lassign $entry pattern pin_name levels
    set target [lindex $path [expr {min($levels, [llength $path] - 1)}]]
    set iterm [clock_find_pin $pattern $pin_name]
    lappend left [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
    flow_note "clock: $pattern/$pin_name onto [$target getName], $levels levels above the first pin's leaf"
  }

  # Remove the buffers that drive nothing now, level by level up the tree
  set block [ord::get_db_block]
  foreach name [lsort -unique [lmap net $left {$net getName}]] {
    set old [$block findNet $name]
    while {$old ne "NULL" && [llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
      set driver [lindex [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
        break
      }
      set old_name [$old getName]
      set above [[$driver findITerm A] getNet]
      flow_note "clock: [$driver getName] drives nothing now and is removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy [$block findNet $old_name]
      set old $above
    }
  }
}

# Delay each block's clock pin so that the block's registers fall in the middle of the top's
# The tree builder takes a block's insertion delay from its view's clock tree arcs, whose largest entries lie about
# 50 ps above the block's own arrivals, so it clocks the blocks early. The block's window is the spread of its own
# registers' late arrivals behind its clock pin, which its views stage writes, scaled by the top's late derate.
proc clock_balance_blocks {clock_name block_master window derate cells tolerance generators} {
  lassign $window block_min block_max
  set block_mid [expr {$derate * ($block_min + $block_max) / 2.0}]
  set block_pins {}
  set low ""
  set high ""
  estimate_parasitics -placement
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set name [get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $block_master} {
      lappend block_pins $name
      continue
    }
    set generator 0
    foreach pattern $generators {
      if {[string match $pattern $name]} {
        set generator 1
      }
    }
    if {$generator} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  set target [expr {($low + $high) / 2.0 - $block_mid}]
  flow_note [format "clock: top registers %.1f to %.1f ps, block pins aimed at %.1f ps" $low $high $target]

  # Add buffers ahead of each pin until it reaches the aim, each of the size that brings the pin nearest to it
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  foreach name $block_pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set before $arrival
    set stem [string map {/ _ . _} $name]
    while {$arrival < $target - $tolerance} {
      insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex $cells 0] \
        -buffer_name clock_delay_${stem}_$count -net_name clock_delay_net_${stem}_$count
      set buffer ""
      foreach inst [$block getInsts] {
        if {[string match clock_delay_${stem}_* [$inst getName]] && ![$inst isDoNotTouch]} {
          set buffer $inst
        }
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr count
      set best ""
      foreach cell $cells {
        $buffer swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set trial [get_property [get_pins $name] arrival_max_rise]
        if {$best eq "" || abs($trial - $target) < abs($best_arrival - $target)} {
          set best $cell
          set best_arrival $trial
        }
      }
      $buffer swapMaster [$db findMaster $best]
      $buffer setDoNotTouch 1
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$count > 40} {
        error "clock: the block pins take more than 40 delay buffers"
      }
    }
    flow_note [format "clock: %s from %.1f to %.1f ps" $name $before $arrival]
  }
  flow_note "clock: $count delay buffers ahead of the block pins"
}
