# Slice floorplan

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/tcc_slice/setup.tcl

flow_read_libraries slow
flow_read_netlist
flow_read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $floorplan(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum cell and macro area, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin_name [$master getName]]
  if {$twin_name ne "" && ![scan_excluded [$inst getName]]} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
flow_note [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size an upright die for the target utilization, taps included
set tap_master [$db findMaster $taps(master)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set margin $floorplan(margin_um)
if {[llength $floorplan(die_um)] == 2} {
  lassign $floorplan(die_um) die_width die_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
  set core_width [expr {sqrt($core_area / $floorplan(aspect))}]
  set rows [expr {$core_width * $floorplan(aspect) / $row_height}]
  set taps_estimate [expr {$rows * (2 + $core_width / $taps(distance_um)) * $tap_area}]
  set core_area [expr {$core_area + $taps_estimate / $floorplan(utilization)}]

  # Solve for the core inside the die's margins, then keep the die on a 1.08 um step so both stay on sites and rows
  set sum [expr {2 * $margin * (1 + $floorplan(aspect))}]
  set product [expr {4 * $margin * $margin}]
  set die_width [expr {($sum + sqrt($sum * $sum - 4 * $floorplan(aspect) * ($product - $core_area))) / (2 * $floorplan(aspect))}]
  set die_width [expr {round($die_width / $floorplan(step_um)) * $floorplan(step_um)}]
  set die_height [expr {$die_width * $floorplan(aspect)}]
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
flow_note [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $flow_platform/openRoad/make_tracks.tcl

# Stack the SRAMs flush with the west and east core edges, centred north to south
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $macros(west)] + [llength $macros(east)]} {
  error "floorplan: $macro_count macros, but the stacks name [expr {[llength $macros(west)] + [llength $macros(east)]}]"
}

# Keep the stack's base on the M4 pin tracks (0.048 um) and on the rows (0.27 um)
set stack_grid 2.16
set ram_master [[flow_find_macro [lindex $macros(west) 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set stack_height [expr {[llength $macros(west)] * ($ram_height + $macros(gap_um)) - $macros(gap_um)}]
set stack_base [expr {floor(($margin + ($core_height - $stack_height) / 2) / $stack_grid) * $stack_grid}]
set west_x $margin
set east_x [expr {$margin + floor(($core_width - $ram_width) / $site_width) * $site_width}]
foreach side {west east} x [list $west_x $east_x] {
  # Leave a gap between SRAMs, since a pin at one's edge is too close to the supply bar of the next
  set y [expr {$stack_base + $stack_height + $macros(gap_um)}]
  foreach pattern $macros($side) {
    set y [expr {$y - $ram_height - $macros(gap_um)}]
    set inst [flow_find_macro $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macros(${side}_orient) -exact
    $inst setPlacementStatus FIRM
    flow_note [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $macros(${side}_orient)]
  }
}

# Keep a partly filled channel in front of each stack for pin access and hold buffers
set halo $macros(halo_um)
set channel $macros(channel_um)
set stack_top [expr {$stack_base + $stack_height}]
set west_channel [expr {$west_x + $ram_width + $halo}]
set east_channel [expr {$east_x - $halo - $channel}]
create_blockage -region [list $west_channel $stack_base [expr {$west_channel + $channel}] $stack_top] \
  -max_density $macros(channel_density)
create_blockage -region [list $east_channel $stack_base [expr {$east_channel + $channel}] $stack_top] \
  -max_density $macros(channel_density)

# Cut rows around the stacks and place taps
tapcell -distance $taps(distance_um) \
  -tapcell_master $taps(master) \
  -endcap_master $taps(master) \
  -halo_width_x $halo \
  -halo_width_y [expr {4 * $row_height}]

# Swap the flops for scan flops before the grid and placement see them
scan_swap

# Assign ports to edges by the units that they face
foreach side {north south east west} edge {top bottom right left} {
  set names {}
  foreach pattern $pins($side) {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -region $edge:* -pin_names $names
    flow_note "pins: [llength $names] on the $side edge"
  }
}

# Put the clock at the north centre, where the top's tree arrives
place_pin -pin_name clk -layer $pins(vertical) \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
place_pins -hor_layers $pins(horizontal) -ver_layers $pins(vertical) -corner_avoidance 2

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: $unplaced"
}

flow_report 1_floorplan
flow_save 1_floorplan
