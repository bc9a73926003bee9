# Top ECO on the routed database

source flow/lib/flow.tcl
source flow/tcc_top/setup.tcl

set base_out $::env(ECO_BASE)
set slice_out $::env(ECO_SLICE)

# Take the slice's views from the base's build, which need not lie under build/
proc flow_macro_view {macro kind} {
  global flow_platform slice_out
  if {$kind eq "lef"} {
    set kit $flow_platform/lef/$macro.lef
    set own $slice_out/$macro.lef
  } else {
    set kit $flow_platform/lib/NLDM/$macro.lib
    set own $slice_out/${macro}_$::flow_lib_corner.lib
  }
  foreach path [list $kit $own] {
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $macro"
}

flow_read_libraries {slow fast}
flow_note "reading $base_out/5_route.odb"
read_db $base_out/5_route.odb
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source $flow_platform/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Keep the clock tree as built: every clock net and the cell that drives it
# The cells are also locked in place until the end. dont_touch alone kept their sizes but not their places, and a
# legalization in the repairs moved one clock buffer on the base of 1315d7f.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
    }
  }
}
flow_note "clock tree: [llength $clock_cells] cells and their nets kept as they are"

# Record every cell's master and place, to find what the ECO changes
proc physical_only {master} {
  return [string match {[FD][IE][LC]*} [$master getName]]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_state [dict create]
foreach inst [$block getInsts] {
  if {![physical_only [$inst getMaster]]} {
    dict set start_state [$inst getName] [cell_state $inst]
  }
}

# Report the moved ports' paths before the edits, at the new budgets
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
report_checks -through [get_ports {fab_tx_* fab_rsp_*}] -path_delay min_max -format end -group_path_count 5 \
  > $flow_out/eco_fab_before.rpt
report_checks -through [get_ports m_axi_*] -path_delay min_max -format end -group_path_count 5 \
  > $flow_out/eco_m_axi_before.rpt

remove_fillers
global_route -start_incremental

# Find the M6 power straps beside the west edge, which the new pins must clear
set pin_layer M6
set pin_layer_tech [$tech findLayer $pin_layer]
set strap_bands {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer_tech && [$box xMin] < [$core xMin] + 5 * $dbu} {
        lappend strap_bands [list [$box yMin] [$box yMax]]
      }
    }
  }
}
flow_note "pins: [llength $strap_bands] $pin_layer straps at the west edge to clear"

# Give the fill port the top of the west edge on M6, a pin every second track from the top down
# M6 runs over the park SRAMs, which block M1 to M4, so pins beside the stack still reach the logic. The order along
# the outline, read clockwise, stays as it was: the westmost pin of the north edge becomes the southernmost.
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match m_axi_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend ports [list [$bterm getName] [expr {[$box xMin] + [$box xMax]}]]
  }
}
set ports [lsort -integer -index 1 $ports]

set track_pitch [expr {round(0.064 * $dbu)}]
set track_offset [expr {round(0.016 * $dbu)}]
set pin_pitch [expr {2 * $track_pitch}]
set clearance [expr {round(0.2 * $dbu)}]
set top_edge [expr {[$die yMax] - round(2.0 * $dbu)}]
set y [expr {$track_offset + (($top_edge - $track_offset) / $track_pitch) * $track_pitch}]
set slots {}
while {[llength $slots] < [llength $ports]} {
  set free 1
  foreach band $strap_bands {
    lassign $band low high
    if {$y > $low - $clearance && $y < $high + $clearance} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend slots $y
  }
  incr y -$pin_pitch
}
set slots [lsort -integer $slots]

set pin_x [expr {0.5 * [$pin_layer_tech getWidth] / $dbu}]
foreach port $ports slot $slots {
  place_pin -pin_name [lindex $port 0] -layer $pin_layer -location [list $pin_x [expr {double($slot) / $dbu}]] \
    -force_to_die_boundary
}
flow_note [format "pins: %d fill port pins on the west edge from %.3f to %.3f um" [llength $ports] \
  [expr {double([lindex $slots 0]) / $dbu}] [expr {double([lindex $slots end]) / $dbu}]]

# Move each port buffer to the first free row beside its pin
proc row_start {block y} {
  set start ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && ($start eq "" || [$box xMin] < [lindex $start 0])} {
      set start [list [$box xMin] [$box yMin]]
    }
  }
  return $start
}
set moved_buffers {}
set port_nets {}
foreach port $ports {
  set bterm [$block findBTerm [lindex $port 0]]
  set net [$bterm getNet]
  lappend port_nets $net
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "eco: port [lindex $port 0] drives [llength $iterms] pins, not one port buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  set pin_box [$bterm getBBox]
  set start [row_start $block [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$start eq ""} {
    error "eco: no row beside the pin of [lindex $port 0]"
  }
  $buffer setLocation {*}$start
  $buffer setPlacementStatus PLACED
  lappend moved_buffers $buffer
}
flow_note "ports: [llength $moved_buffers] port buffers moved beside their pins"

# Legalize only what the ECO changed: every other cell is locked around detailed placement
proc legalize_changes {block start_state} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_state $name] &&
        [dict get $start_state $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_changes $block $start_state
check_placement -verbose

# Nets that a repair may change: the given ones, the nets of every cell on the fabric ports' paths up to the first
# register, and the inputs of each net's driver
# The fabric ports lose 150 ps of their budget, and on the outputs gated by the core reset the miss lies in the reset's
# buffers. A moved port buffer can leave a long wire behind a small cell, which only a larger cell before it can drive.
proc repair_nets {block nets} {
  set fabric [get_ports fab_*]
  set cone [concat [get_fanin -to $fabric -flat -only_cells] [get_fanout -from $fabric -flat -only_cells]]
  foreach cell $cone {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock]} {
        continue
      }
      foreach inner [$driver getITerms] {
        set inner_net [$inner getNet]
        if {[$inner isInputSignal] && $inner_net ne "NULL" && [$inner_net getSigType] eq "SIGNAL"} {
          dict set nets [$inner_net getName] $inner_net
        }
      }
    }
  }
  return $nets
}

# Set dont_touch on every cell off the given nets, so a repair cannot spread over the die
# A repair of the whole design took 5,700 cells in the first trial, on global-route estimates.
proc hold_others {block nets} {
  set free [dict create]
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      dict set free [[$iterm getInst] getName] 1
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $free [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  flow_note "repair: [dict size $free] cells on [dict size $nets] nets free, [llength $held] held"
  return $held
}

proc release {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# Take the wires off every net whose pins changed or moved
proc touched_nets {block start_state} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical_only [$inst getMaster]]} {
      continue
    }
    if {[dict exists $start_state $name] && [dict get $start_state $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Repair the moved paths on placement estimates before they are routed
# The moved pins leave long wires behind cells that were sized for short ones, and the repair after routing takes on
# only misses of about a tenth of the period.
set held [hold_others $block [repair_nets $block [touched_nets $block $start_state]]]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
release $held
legalize_changes $block $start_state
check_placement -verbose

set rerouted [touched_nets $block $start_state]
foreach net $port_nets {
  dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
flow_note "routes: wires of [dict size $rerouted] nets taken off for routing again"

global_route -end_incremental -congestion_report_file $flow_out/6_final.congestion.rpt

# Route in detail
detailed_route -output_drc $flow_out/6_final.drc.rpt \
  -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer)

# Repair on extracted wires, where only the cells on the moved nets and the fabric port paths may change
# Every other cell is set dont_touch for the repair and released after it, so the repair cannot spread over the die
# as a repair of the whole design would (5,700 cells in the first trial, on global-route estimates).
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
flow_note [format "detailed route: setup WNS %.3f ns, hold WNS %.3f ns" [expr {[sta::worst_slack -max] / 1000.0}] \
  [expr {[sta::worst_slack -min] / 1000.0}]]
set repair_nets [repair_nets $block $rerouted]
set held [hold_others $block $repair_nets]
flow_hook routed
release $held
flow_hook finish

# Fill the rows again
set fillers {}
foreach vt $libs(vt) {
  foreach cell $route(fillers) {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Count what the ECO changed against the base
set counts [dict create added 0 resized 0 moved 0 removed 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical_only [$inst getMaster]]} {
    continue
  }
  dict set present $name 1
  if {![dict exists $start_state $name]} {
    dict incr counts added
    continue
  }
  set master [lindex [dict get $start_state $name] 0]
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts resized
  } elseif {[dict get $start_state $name] ne [cell_state $inst]} {
    dict incr counts moved
  }
}
dict for {name state} $start_state {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}
flow_note "changes: [dict get $counts added] added, [dict get $counts resized] resized,\
 [dict get $counts moved] moved, [dict get $counts removed] removed of [dict size $start_state] cells"

# Unlock the tree's cells
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# Write the final views beside the base's
flow_save 6_final
write_verilog -remove_cells [list $taps(master)] $flow_out/6_final.v
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
write_spef $flow_out/6_final.spef
flow_note "saved $flow_out/6_final.v and .spef"

# Report the tree at each corner, at the top's registers and through the slices
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $flow_out/6_final.skew_$corner.rpt
  report_clock_latency -corner $corner > $flow_out/6_final.latency_$corner.rpt
  report_clock_latency -corner $corner -include_internal_latency > $flow_out/6_final.latency_slices_$corner.rpt
}
report_checks -through [get_ports {fab_tx_* fab_rsp_*}] -path_delay min_max -format end -group_path_count 5 \
  > $flow_out/eco_fab_after.rpt
report_checks -through [get_ports m_axi_*] -path_delay min_max -format end -group_path_count 5 \
  > $flow_out/eco_m_axi_after.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $flow_out/6_final.hold.rpt
flow_report 6_final
