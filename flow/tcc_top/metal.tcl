# Top metal revision on the ECO revision's routed database

source flow/lib/flow.tcl
source flow/tcc_top/setup.tcl

set start_out $::env(METAL_START)

flow_read_libraries {slow fast}
flow_note "reading $start_out/6_final.odb"
read_db $start_out/6_final.odb
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source $flow_platform/setRC.tcl

set block [ord::get_db_block]

# Read the patch: each spare with its pins' nets, and the loads that move to a new net
source $::env(METAL_PATCH)
flow_note "patch: [llength $metal_gates] spare cells and [llength $metal_loads] moved loads"

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: no pin $pin on [$inst getName]"
  }
  # spares and their tie nets are dont_touch, which would refuse the change
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      $other setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  return $old
}

# Wire each spare: its inputs to their nets and its output to a new net
# The inputs that the patch leaves out stay on the set's low tie net.
set rerouted [dict create]
set tapped [dict create]
foreach gate $metal_gates {
  lassign $gate name gate_pins output output_pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no spare $name"
  }
  dict for {pin net_name} $gate_pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [find_net $block $net_name]
      dict set rerouted $net_name $net
    } elseif {![dict exists $rerouted $net_name]} {
      dict set tapped $net_name $net
    }
    set old [move_pin $inst $pin $net]
    dict set rerouted [$old getName] $old
  }
  set net [find_net $block $output]
  move_pin $inst $output_pin $net
  dict set rerouted $output $net
}
foreach load $metal_loads {
  lassign $load name pin net_name
  set inst [$block findInst $name]
  set old [move_pin $inst $pin [find_net $block $net_name]]
  dict set rerouted [$old getName] $old
  dict set rerouted $net_name [$block findNet $net_name]
}
foreach name [dict keys $tapped] {
  if {[dict exists $rerouted $name]} {
    set tapped [dict remove $tapped $name]
  }
}
flow_note "nets: [dict size $rerouted] new or cut, [dict size $tapped] tapped"

# Take the wires off every new or cut net; a tapped net keeps its wire and gains a branch
set patch_nets [dict merge $rerouted $tapped]
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $flow_out/6_patched.def
flow_note "saved $flow_out/6_patched.def"

# Nets that pass within 2 um of the spares taken, with wire there on M1 to M3 and none on V5 or above, stay regular:
# the router may move them on the layers that the revision changes to make room at the spares' pins, and the splice
# takes their wires with the patch's. Every other net is held.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set windows [dict create]
foreach gate $metal_gates {
  set name [lindex $gate 0]
  regexp {^spare_(\d+)_} $name -> set_number
  set box [[$block findInst $name] getBBox]
  set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  if {[dict exists $windows $set_number]} {
    lassign [dict get $windows $set_number] x1 y1 x2 y2
    lassign $window a1 b1 a2 b2
    set window [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
  }
  dict set windows $set_number $window
}
set windows [dict values $windows]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set freed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $patch_nets $name] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set near 0
  set high 0
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] >= 6} {
        set high 1
        break
      }
      continue
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level >= 6} {
      set high 1
      break
    }
    if {$level <= 3 && !$near} {
      foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
          set near 1
          break
        }
      }
    }
  }
  if {$near && !$high} {
    dict set patch_nets $name $net
    incr freed
  }
}
set file [open $flow_out/patch_nets.txt w]
puts $file [join [lsort [dict keys $patch_nets]] "\n"]
close $file
flow_note "nets: $freed nets beside the spares taken stay regular; [dict size $patch_nets] nets to route and splice"

# Hold every other net: its wires become special wires, which the router keeps and routes around
# The router moves sound wires of regular nets to make way, also on the layers that the revision must keep.
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $patch_nets $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
flow_note "nets: $held nets held as special wires"

# Keep the patch's wires a track away from the clock nets' long runs on M4 and M5: a new wire beside a clock wire at
# the least spacing couples into it and moves the clock's arrival. Each clock wire there gets a blockage one pitch
# wider on each side across its run, which the route alone sees: the patched DEF is written before it.
set shields 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M4 M5}} {
        continue
      }
      set pitch [$layer getPitch]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x2 - $x1 >= $y2 - $y1} {
        odb::dbObstruction_create $block $layer $x1 [expr {$y1 - $pitch}] $x2 [expr {$y2 + $pitch}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$x1 - $pitch}] $y1 [expr {$x2 + $pitch}] $y2
      }
      incr shields
    }
  }
}
flow_note "nets: $shields clock wires on M4 and M5 kept a track clear of the patch"

# Route the patch's nets alone, below the held layers
set_routing_layers -signal $route(min_layer)-M5 -clock $route(clock_min_layer)-M5
global_route -congestion_report_file $flow_out/6_final.congestion.rpt
detailed_route -output_drc $flow_out/6_final.drc.rpt -bottom_routing_layer $route(min_layer) -top_routing_layer M5
flow_hook finish
write_def $flow_out/6_routed.def
flow_note "saved $flow_out/6_routed.def"
