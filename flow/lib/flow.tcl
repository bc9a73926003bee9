# Layout flow library

set flow_platform $::env(PLATFORM_DIR)
set flow_out $::env(FLOW_OUT)
file mkdir $flow_out

# Print a progress line
proc flow_note {text} {
  puts "flow: $text"
  flush stdout
}

# Source the layout tool's own settings for one step, where they exist
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set path [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $path]} {
    flow_note "hook $name"
    uplevel #0 [list source $path]
  }
}

# Liberty files of one corner (SS, TT or FF) for every threshold flavour
proc flow_liberty_files {corner} {
  global flow_platform libs
  set lib_dir $flow_platform/lib/NLDM
  set files {}
  foreach vt $libs(vt) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $libs(macros) {
    lappend files [flow_macro_view $macro lib]
  }
  return $files
}

# View of a macro: the kit's, or a block of this project
proc flow_macro_view {macro kind} {
  global flow_platform
  if {$kind eq "lef"} {
    set own build/$macro/$macro.lef
    set kit $flow_platform/lef/$macro.lef
  } else {
    set own build/$macro/${macro}_$::flow_lib_corner.lib
    set kit $flow_platform/lib/NLDM/$macro.lib
  }
  if {[file exists $kit]} {
    return $kit
  }
  if {[file exists $own]} {
    return $own
  }
  error "no $kind view of $macro"
}

# Read the technology, the cells and the macros, at one or more corners
proc flow_read_libraries {corners} {
  global flow_platform libs
  read_lef $flow_platform/lef/asap7_tech_1x_201209.lef
  foreach vt $libs(vt) {
    read_lef $flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $libs(macros) {
    read_lef [flow_macro_view $macro lef]
  }

  set kit_corner [dict create slow SS typical TT fast FF]
  if {[llength $corners] == 1} {
    set ::flow_lib_corner [lindex $corners 0]
    foreach file [flow_liberty_files [dict get $kit_corner $::flow_lib_corner]] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set ::flow_lib_corner $corner
    foreach file [flow_liberty_files [dict get $kit_corner $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# Start a stage from the netlist
proc flow_read_netlist {} {
  global design
  flow_note "netlist $::env(FLOW_NETLIST)"
  read_verilog $::env(FLOW_NETLIST)
  link_design $design(name)
}

# Start a stage from the database of an earlier one
proc flow_read_stage {name} {
  global flow_out
  flow_note "reading $flow_out/$name.odb"
  read_db $flow_out/$name.odb
}

# Constraints, wire values and cells kept out of repair
proc flow_read_constraints {} {
  global flow_platform libs
  flow_note "constraints $::env(FLOW_SDC)"
  flow_read_sdc $::env(FLOW_SDC)
  source $flow_platform/setRC.tcl
  set_dont_use $libs(dont_use)
  flow_free_scan_controls
  flow_hook constraints
}

# Read an SDC and stop where an object is not found or a command is left with nothing to act on
proc flow_read_sdc {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing|matches nothing).*$} $text]
  if {[llength $unmatched] > 0} {
    error "constraints: [llength $unmatched] unmatched objects in $path, such as: [lindex $unmatched 0]"
  }
}

# Leave the scan enable free of the mode's case analysis, so shift paths get hold repair too
# A free port gets the 40% input budget that every port takes in shift, or its pins would go untimed. Where
# constraints(free_setup_cycles) is set, its setup counts over that many clk cycles, as the shift clock gives it, also
# into the csr_clk registers.
proc flow_free_scan_controls {} {
  global constraints
  set period [get_property [get_clocks clk] period]
  foreach name $constraints(free_ports) {
    set port [get_ports $name]
    unset_case_analysis $port
    set_input_delay {*}[at_mean_arrival clk] -max [expr {0.40 * $period}] $port
    set_input_delay {*}[at_mean_arrival clk] -min 0 $port
    if {[info exists constraints(free_setup_cycles)]} {
      set_multicycle_path -setup -start $constraints(free_setup_cycles) -from $port
      set_multicycle_path -hold -start [expr {$constraints(free_setup_cycles) - 1}] -from $port
    }
  }
}

# Repair hold with the delay cells that the rest of the flow keeps out
# One delay cell takes the place of a string of small buffers, in less area.
proc flow_repair_hold {margin} {
  global libs
  if {[info exists libs(hold_cells)]} {
    unset_dont_use $libs(hold_cells)
  }
  repair_timing -hold -hold_margin $margin
  if {[info exists libs(hold_cells)]} {
    set_dont_use $libs(hold_cells)
  }
}

# Write the stage's database and DEF
proc flow_save {name} {
  global flow_out
  write_db $flow_out/$name.odb
  write_def $flow_out/$name.def
  flow_note "saved $flow_out/$name.odb and .def"
}

# Cell, tap and macro area over the core
proc flow_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock]} {
      incr cells
    }
  }
  return [list [expr {100.0 * $used / $core_area}] $cells]
}

# Timing, area and cell counts of a stage, on screen and in its report
proc flow_report {name} {
  global flow_out
  lassign [flow_utilization] utilization cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set flops [llength [get_cells -quiet -filter "is_sequential==true" *]]
  set lines [list \
    "stage $name" \
    [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
    [format "utilization_pct %.1f" $utilization] \
    "standard_cells $cells" \
    "sequential_cells $flops" \
    [format "setup_wns_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]] \
    [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]] \
    [format "hold_wns_ns %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]]
  set file [open $flow_out/$name.rpt w]
  foreach line $lines {
    puts $file $line
    flow_note $line
  }
  close $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_out/$name.paths.rpt
}

# Fail on a data pin or output port that no constraint reaches
# Pins held constant are left out, and so are cell outputs that drive nothing, such as unused SRAM read bits.
proc flow_check_endpoints {} {
  set open {}
  foreach pin [sta::endpoints] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      continue
    }
    if {[get_property $pin slack_max] eq "INF"} {
      lappend open [get_full_name $pin]
    }
  }
  if {[llength $open] > 0} {
    error "check: [llength $open] unconstrained endpoints, such as [lrange [lsort $open] 0 4]"
  }
  flow_note "check: every endpoint is constrained"
}

# Fail on a macro that is unplaced, off its rows' grid, outside the core or on top of another
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "check: [llength $faults] macro faults: [lrange $faults 0 4]"
  }
  flow_note "check: [llength $macros] macros placed, inside the core and apart"
}

# Fail on a cell whose supply pin has no net, then on a grid that falls apart
proc flow_check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "check: [llength $open] supply pins are not connected, such as [lrange $open 0 4]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
  flow_note "check: every supply pin is connected and the grid is whole"
}

# Find the one macro whose name matches a pattern
proc flow_find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Supply nets and the rails of the rows
proc flow_supply_rails {grid} {
  global pdn
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name $grid -voltage_domains CORE -pins $pdn(pin_layer)
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch $pdn(rail_pitch_um) -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch $pdn(rail_pitch_um) -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn(strap_pitch_um) -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn(strap_pitch_um) -offset 0.513
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

proc flow_is_buffer {inst} {
  return [string match {[BI][UN][FV]*} [[$inst getMaster] getName]]
}

# Put each buffer that the flow inserted into the region of its loads, where they all lie in one region, so that
# legalization keeps it beside them. Buffers that drive other buffers stay free, so a chain along a long wire keeps
# its spacing.
proc flow_adopt_into_regions {} {
  set block [ord::get_db_block]
  if {[llength [$block getRegions]] == 0} {
    return
  }
  set adopted {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || ![flow_is_buffer $inst]} {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set regions {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set region [[$load getInst] getRegion]
      set name [expr {$region eq "NULL" ? "none" : [$region getName]}]
      if {$name ni $regions} {
        lappend regions $name
      }
    }
    if {[llength $regions] == 1 && $regions ne "none"} {
      lappend adopted $inst [lindex $regions 0]
    }
  }
  foreach {inst region} $adopted {
    [$block findRegion $region] addInst $inst
  }
  flow_note "regions: [expr {[llength $adopted] / 2}] inserted buffers joined the region of their loads"
}

# Put a buffer at every port that switches, the clock aside
# buffer_ports passes over ports that it takes as constant, the scan enable among them, so those get one by hand.
# Every port buffer is set dont_touch, or the repairs of later stages take some out again.
proc flow_buffer_ports {cell} {
  buffer_ports -inputs -outputs -buffer_cell $cell
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1 && [string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[[lindex $iterms 0] getInst] getName]]
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net
      set buffer [[lindex [$net getITerms] 0] getInst]
    } else {
      insert_buffer -buffer_cell $cell -load_pins [get_ports $name] \
        -buffer_name port_buffer -net_name port_net
      set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    }
    set_dont_touch [get_cells [$buffer getName]]
    incr added
  }
  flow_note "ports: $added buffers added by hand where buffer_ports left a port bare"
}

# Global placement for timing, scan stitching by location, and legal places after repair
proc flow_place {name {seed 1}} {
  global place route flow_out spares
  set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)

  flow_note "global placement, seed $seed"
  global_placement -timing_driven -virtual_cts -density $place(density) -random_seed $seed

  # Move each listed cell onto its partner, so the later placement steps start it there
  if {[info exists place(beside)]} {
    set block [ord::get_db_block]
    foreach {cell_name partner_name} $place(beside) {
      set cell [$block findInst $cell_name]
      set partner [$block findInst $partner_name]
      if {$cell eq "NULL" || $partner eq "NULL"} {
        error "place(beside): no cell $cell_name or $partner_name"
      }
      $cell setLocation {*}[$partner getLocation]
      flow_note "moved $cell_name onto $partner_name"
    }
  }
  scan_stitch
  scan_enable_tree
  if {[info exists place(port_buffer)]} {
    flow_buffer_ports $place(port_buffer)
  }
  flow_adopt_into_regions

  # Remove the placement blockages, which guided global placement only, so repair buffers can use the channels
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }

  estimate_parasitics -placement
  repair_design
  if {[info exists place(repair_setup)] && $place(repair_setup)} {
    flow_note "setup repair"
    repair_timing -setup -skip_buffer_removal
  }
  flow_adopt_into_regions

  # Add the spare cells after repair, so that only legalization moves them, and fix them there
  if {[info exists spares(pitch_um)]} {
    spares_insert
  }
  detailed_placement
  improve_placement
  check_placement -verbose
  if {[info exists spares(pitch_um)]} {
    spares_fix
  }

  # Connect the supplies of the scan and repair buffers, which were made after the grid
  global_connect

  estimate_parasitics -placement
  flow_report $name
  flow_save $name

  # Estimate congestion from a global route, which is not kept
  flow_note "congestion estimate"
  global_route -allow_congestion -congestion_report_file $flow_out/$name.congestion.rpt -verbose
}
