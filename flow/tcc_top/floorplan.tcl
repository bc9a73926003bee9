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

# Share the cells out to regions: registers and gates by name, then each logic cell whose named loads all lie in one
# region, a level per pass, so logic stays with the registers that capture it. Synthesized logic cells carry no unit
# name (theirs start with an underscore), so this is how they are found. A load outside every region holds its driver out.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set slice_count [llength $macros(slices)]
set region_patterns [dict create axi $regions(axi) landing $regions(landing) west $regions(west)]
for {set index 0} {$index < $slice_count} {incr index} {
  dict set region_patterns edge$index [lmap pattern $regions(edge) {format $pattern $index}]
}

set region_of [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  dict for {region patterns} $region_patterns {
    if {[lsearch -exact [lmap pattern $patterns {regexp $pattern $name}] 1] >= 0} {
      dict set region_of $name $region
      break
    }
  }
}
flow_note "regions: [dict size $region_of] registers and gates by name"

for {set pass 0} {$pass < $regions(spread_passes_max)} {incr pass} {
  set added {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $region_of $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        set other_name [plain_name [$other getInst]]
        if {[dict exists $region_of $other_name]} {
          set other_region [dict get $region_of $other_name]
        } elseif {![string match _* $other_name]} {
          set other_region none
        } else {
          continue
        }
        if {$other_region ni $found} {
          lappend found $other_region
        }
      }
    }
    if {[llength $found] == 1 && [lindex $found 0] ne "none"} {
      lappend added $name [lindex $found 0]
    }
  }
  dict for {name region} $added {
    dict set region_of $name $region
  }
  flow_note "regions: pass [expr {$pass + 1}] drew in [dict size $added] logic cells"
  if {[dict size $added] == 0} {
    break
  }
}

# Sum the cell area of each region, counting each flop as its scan twin, and the park SRAMs
set cell_area 0.0
set sram_area 0.0
set region_area [dict create]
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
    set name [plain_name $inst]
    if {[dict exists $region_of $name]} {
      set region [dict get $region_of $name]
      if {![dict exists $region_area $region]} {
        dict set region_area $region 0.0
      }
      dict set region_area $region [expr {[dict get $region_area $region] + $width * $height}]
    }
  }
}
set west_area [expr {[dict get $region_area west] + [dict get $region_area axi] + [dict get $region_area landing]}]
flow_note [format "top cells %.1f um2, %.1f um2 of them in the west column's units, park SRAMs with halo %.1f um2" \
  $cell_area $west_area $sram_area]

# Bands north and south of the slice row, and a west column wide enough for its units at the target density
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

# Stack the park SRAMs on the west edge from the bottom, pins facing the miss handler, and leave the top of the edge
# for the AXI4-Lite pins, which the SRAMs would otherwise keep from the CSR
set stack_grid 2.16
set stack_height [expr {[llength $macros(west)] * ($sram_height + $macros(gap_um)) - $macros(gap_um)}]
set stack_bottom [expr {ceil($margin / $stack_grid) * $stack_grid}]
set stack_top [expr {$stack_bottom + $stack_height}]
set y [expr {$stack_top + $macros(gap_um)}]
foreach pattern $macros(west) {
  set y [expr {$y - $sram_height - $macros(gap_um)}]
  set inst [flow_find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation $macros(west_orient) -exact
  $inst setPlacementStatus FIRM
  flow_note [format "park SRAM %s at %.3f %.3f %s" [$inst getName] $margin $y $macros(west_orient)]
}

# Cut rows around the macros and place taps
tapcell -distance $taps(distance_um) \
  -tapcell_master $taps(master) \
  -endcap_master $taps(master) \
  -halo_width_x $macros(halo_um) \
  -halo_width_y $macros(halo_um)

# Take the rows out of the strips beside the slices (west of slice 0, between slices, east of slice 3), with their
# end caps and taps. A cell there would draw its wires across a slice, where the top has no horizontal layer.
set strips {}
set strip_left [expr {round(($slice_x - $floorplan(grid_x_um)) * $dbu)}]
for {set index 0} {$index <= $slice_count} {incr index} {
  set right [expr {$index < $slice_count ? $slice_x + $index * $floorplan(slice_pitch_um) : $margin + $core_width}]
  lappend strips [list $strip_left [expr {round($right * $dbu)}]]
  set strip_left [expr {round(($right + $slice_width) * $dbu)}]
}
set strip_bottom [expr {round($slice_y * $dbu)}]
set strip_top [expr {round(($slice_y + $slice_height) * $dbu)}]
proc in_strip {box strips bottom top} {
  foreach strip $strips {
    lassign $strip left right
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      return 1
    }
  }
  return 0
}
set removed_rows 0
foreach row [$block getRows] {
  if {[in_strip [$row getBBox] $strips $strip_bottom $strip_top]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [in_strip [$inst getBBox] $strips $strip_bottom $strip_top]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
flow_note "strips beside the slices: $removed_rows rows and $removed_cells end caps and taps taken out"

# Swap the flops for scan flops before the grid and placement see them
scan_swap

# Split the west column into the AXI4 port strip at the top, the landing corner below it and the rest
set core_top [expr {$margin + $core_height}]
set slice_top [expr {$slice_y + $slice_height}]
set column_right [expr {$slice_x - $floorplan(grid_x_um)}]
set axi_bottom [expr {$core_top - $regions(axi_depth_um)}]
lassign $regions(landing_box_um) landing_width landing_height
set landing_left [expr {$column_right - $landing_width}]
set landing_bottom [expr {$axi_bottom - $landing_height}]
set region_boxes [dict create \
  axi [list [list $margin $axi_bottom $column_right $core_top]] \
  landing [list [list $landing_left $landing_bottom $column_right $axi_bottom]] \
  west [list [list $margin $margin $landing_left $axi_bottom] [list $landing_left $margin $column_right $landing_bottom]]]

# Span the edge regions over the slice pins that the edge registers serve
set slice_master [[$block findInst [lindex $macros(slices) 0]] getMaster]
set pin_left 1e9
set pin_right 0
foreach mterm [$slice_master getMTerms] {
  foreach pattern $regions(edge_pins) {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      set pin_left [expr {min($pin_left, double([$box xMin]) / $dbu)}]
      set pin_right [expr {max($pin_right, double([$box xMax]) / $dbu)}]
      break
    }
  }
}
for {set index 0} {$index < $slice_count} {incr index} {
  set left [expr {$slice_x + $index * $floorplan(slice_pitch_um)}]
  dict set region_boxes edge$index [list [list [expr {$left + $pin_left}] $slice_top [expr {$left + $pin_right}] \
    [expr {$slice_top + $regions(edge_depth_um)}]]]
}
flow_note [format "edge regions span %.1f to %.1f um of each slice, %.2f um deep" $pin_left $pin_right \
  $regions(edge_depth_um)]

# Create the regions and give them their cells
dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  $region setRegionType INCLUSIVE
}
set members [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[dict exists $region_of $name] && ![$inst isPlaced]} {
    [$block findRegion [dict get $region_of $name]] addInst $inst
    dict incr members [dict get $region_of $name]
  }
}
dict for {name count} $members {
  flow_note "region $name holds $count cells"
}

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
    set span *
    if {$side eq "west"} {
      set span [expr {$stack_top + $macros(halo_um)}]-$die_height
    }
    set_io_pin_constraint -region $edge:$span -pin_names $names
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
