# Top floorplan

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/tcc_top/setup.tcl

flow_read_libraries slow
flow_read_netlist
flow_read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set margin $floorplan(margin_um)

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Sum the cell area of the west column's units, counting each flop as its scan twin, and the park SRAMs
set cell_area 0.0
set west_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin_name [$master getName]]
  if {$twin_name ne "" && ![scan_excluded [$inst getName]]} {
    set master [$db findMaster $twin_name]
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master getName] eq "tcc_slice"} {
    set slice_width $width
    set slice_height $height
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + ($width + $macros(halo_um)) * $height}]
    set sram_width $width
    set sram_height $height
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    foreach pattern $floorplan(west_units) {
      if {[string match $pattern [$inst getName]]} {
        set west_area [expr {$west_area + $width * $height}]
        break
      }
    }
  }
}
flow_note [format "top cells %.1f um2, %.1f um2 of them in the west column's units, park SRAMs with halo %.1f um2" \
  $cell_area $west_area $sram_area]

# Bands north and south of the slice row, and a west column wide enough for its units at the target density
set slice_count [llength $macros(slices)]
set row_span [expr {($slice_count - 1) * $floorplan(slice_pitch_um) + $slice_width}]
set east_column [expr {$floorplan(grid_x_um) * 3}]
set bands [expr {$floorplan(north_band_um) + $floorplan(south_band_um)}]
set core_height [expr {$bands + $slice_height}]
if {[llength $floorplan(west_column_um)] == 1} {
  set west_column $floorplan(west_column_um)
} else {
  set needed [expr {$west_area / $floorplan(west_density) + $sram_area}]
  set west_column [expr {$needed / $core_height}]
}
set slice_x [snap_up [expr {$margin + $west_column}] $floorplan(grid_x_um)]
set slice_y [expr {$margin + $floorplan(south_band_um)}]
set core_width [snap_up [expr {$slice_x - $margin + $row_span + $east_column}] 0.054]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
flow_note [format "west column %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {$slice_x - $margin}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $flow_platform/openRoad/make_tracks.tcl

# Place the slices in a row, on a grid that keeps their tracks on ours
set index 0
foreach name $macros(slices) {
  set x [expr {$slice_x + $index * $floorplan(slice_pitch_um)}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  flow_note [format "slice %s at %.3f %.3f" $name $x $slice_y]
  incr index
}

# Stack the park SRAMs on the west edge, pins facing the miss handler
set stack_grid 2.16
set stack_height [expr {[llength $macros(west)] * ($sram_height + $macros(gap_um)) - $macros(gap_um)}]
set y [expr {floor(($margin + ($core_height - $stack_height) / 2) / $stack_grid) * $stack_grid + $stack_height + $macros(gap_um)}]
foreach pattern $macros(west) {
  set y [expr {$y - $sram_height - $macros(gap_um)}]
  set inst [flow_find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation $macros(west_orient) -exact
  $inst setPlacementStatus FIRM
  flow_note [format "park SRAM %s at %.3f %.3f %s" [$inst getName] $margin $y $macros(west_orient)]
}

# Keep logic out of the channels between slices while it is placed; repair buffers may use them later
for {set index 1} {$index < $slice_count} {incr index} {
  set left [expr {$slice_x + ($index - 1) * $floorplan(slice_pitch_um) + $slice_width}]
  set right [expr {$slice_x + $index * $floorplan(slice_pitch_um)}]
  create_blockage -region [list $left $slice_y $right [expr {$slice_y + $slice_height}]]
}

# Cut rows around the macros and place taps
tapcell -distance $taps(distance_um) \
  -tapcell_master $taps(master) \
  -endcap_master $taps(master) \
  -halo_width_x $macros(halo_um) \
  -halo_width_y $macros(halo_um)

# Swap the flops for scan flops before the grid and placement see them
scan_swap

# Assign ports to edges; the fill port takes the west end of the north edge, next to the miss handler
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set north_west [port_names $pins(north_west)]
set west_end [expr {$slice_x - $margin}]
set_io_pin_constraint -region top:0-$west_end -pin_names $north_west
set north {}
foreach name [port_names $pins(north)] {
  if {$name ni $north_west && $name ni {clk rst_n}} {
    lappend north $name
  }
}
set_io_pin_constraint -region top:$west_end-[expr {$slice_x + $row_span}] -pin_names $north
foreach side {south east west} edge {bottom right left} {
  set names [port_names $pins($side)]
  if {[llength $names] > 0} {
    set_io_pin_constraint -region $edge:* -pin_names $names
    flow_note "pins: [llength $names] on the $side edge"
  }
}
flow_note "pins: [llength $north_west] at the west end and [llength $north] more on the north edge"

# Put the clock and core reset at the north centre, where the tree starts
place_pin -pin_name clk -layer $pins(vertical) -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pins(vertical) -location [list [expr {$die_width / 2 + 2}] $die_height] -force_to_die_boundary
place_pins -hor_layers $pins(horizontal) -ver_layers $pins(vertical) -corner_avoidance 2

flow_report 1_floorplan
flow_save 1_floorplan
