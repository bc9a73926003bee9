# Floorplan and scan check

# Targets of the plan, by block
set targets(tcc_slice) {
  utilization_pct 56
  utilization_tolerance 3
  aspect 1.5
  aspect_tolerance 0.02
  north {req_* cpl_* fill_* replay_* miss_*}
  south {rsp_* issue_*}
  east {}
  west {}
  max_layer M6
  supply_pin_layer M6
  scan_ports 5
  chain_limit 1000
}
set targets(tcc_top) {
  north {host_* m_axi_* clk rst_n}
  south {fab_*}
  east {scan_*}
  west {s_axil_* csr_rst_n}
  max_layer M7
  scan_ports 40
  chain_limit 1000
  slices 4
  slice_channel_um 12
  park_srams_face east
  west_end {m_axi_*}
}

set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc give_up {text} {
  puts "FAIL input: $text"
  puts "check_floorplan: FAILED"
  exit 1
}

foreach name {CHECK_BLOCK CHECK_DEF CHECK_SETTINGS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set block_name $::env(CHECK_BLOCK)
if {![info exists targets($block_name)]} {
  give_up "no targets for $block_name"
}
set target [dict create {*}$targets($block_name)]

# Read the settings of the flow
foreach path [list $::env(CHECK_SETTINGS) $::env(CHECK_DEF)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
if {[catch {source $::env(CHECK_SETTINGS)} message]} {
  give_up "cannot read the settings $::env(CHECK_SETTINGS): $message"
}
puts "check_floorplan: $block_name, $::env(CHECK_DEF), settings $::env(CHECK_SETTINGS)"

# Read the layout
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_dir build
if {[info exists ::env(CHECK_MACRO_DIR)]} {
  set macro_dir $::env(CHECK_MACRO_DIR)
}
foreach macro $libs(macros) {
  if {[file exists $platform/lef/$macro.lef]} {
    lappend lefs $platform/lef/$macro.lef
  } else {
    lappend lefs $macro_dir/$macro/$macro.lef
  }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    give_up "cannot read $lef: $message"
  }
}
if {[catch {read_def $::env(CHECK_DEF)} message] || [ord::get_db_block] eq "NULL"} {
  give_up "cannot read $::env(CHECK_DEF)"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization: cells, taps and macros over the core
if {[dict exists $target utilization_pct]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set goal [dict get $target utilization_pct]
  set tolerance [dict get $target utilization_tolerance]
  result utilization [expr {abs($utilization - $goal) <= $tolerance}] \
    [format "%.1f%% of a %.1f um2 core, target %d%% within %d points" $utilization $core_area $goal $tolerance]
  result utilization_setting [expr {abs(100.0 * $floorplan(utilization) - $goal) < 0.5}] \
    [format "the flow sizes the core for %.1f%%" [expr {100.0 * $floorplan(utilization)}]]
}

# Outline: an upright rectangle of the stated aspect
if {[dict exists $target aspect]} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  set goal [dict get $target aspect]
  result outline [expr {abs($ratio - $goal) <= [dict get $target aspect_tolerance]}] \
    [format "die %.3f x %.3f um, height over width %.3f, target %.2f upright" [um [$die dx]] [um [$die dy]] $ratio $goal]
  result outline_setting [expr {$floorplan(aspect) == $goal}] "the flow sizes the core at $floorplan(aspect)"
}

# Macros: which edge their pins face
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set mean_x [expr {$sum_x / $count}]
  set width [[$inst getMaster] getWidth]
  set on_west [expr {$mean_x < $width / 2.0}]
  if {[$inst getOrient] in {MY R180}} {
    set on_west [expr {!$on_west}]
  }
  return [expr {$on_west ? "west" : "east"}]
}

set macros_found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros_found $inst
  }
}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {$block_name eq "tcc_slice"} {
  set stacks [dict create west {} east {}]
  foreach inst $macros_found {
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2.0 < $die_middle ? "west" : "east"}]
    dict lappend stacks $side $inst
  }
  foreach side {west east} facing {east west} {
    set wrong {}
    foreach inst [dict get $stacks $side] {
      if {[pin_edge $inst] ne $facing} {
        lappend wrong "[$inst getName] ([$inst getOrient])"
      }
    }
    result macro_orientation_$side [expr {[llength [dict get $stacks $side]] == 3 && [llength $wrong] == 0}] \
      "[llength [dict get $stacks $side]] SRAMs in the $side stack, pins to face $facing; wrong: [expr {[llength $wrong] ? $wrong : {none}}]"
  }

  # Keep-outs: no row and no cell in the halo in front of each stack's pins
  set halo [expr {int($macros(halo_um) * $dbu)}]
  set intruders {}
  foreach inst $macros_found {
    set box [$inst getBBox]
    if {[pin_edge $inst] eq "east"} {
      set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    } else {
      set zone [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $zone x1 y1 x2 y2
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
        lappend intruders "row [$row getName]"
      }
    }
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
        lappend intruders [$other getName]
      }
    }
  }
  result keep_out [expr {[llength $intruders] == 0 && $macros(halo_um) >= 2.0}] \
    "halo of $macros(halo_um) um in front of each stack's pins; intruders: [expr {[llength $intruders] ? [lrange $intruders 0 4] : {none}}]"
}

# Pins: each port on the edge that the plan and the flow give it
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [dict create \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    west [expr {[$box xMin] - [$die xMin]}]]
  set best ""
  dict for {side distance} $distances {
    if {$best eq "" || $distance < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}

proc side_of {name sides_var} {
  upvar $sides_var sides
  foreach side {north south east west} {
    foreach pattern [dict get $sides $side] {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

set plan_sides [dict create]
set flow_sides [dict create]
foreach side {north south east west} {
  dict set plan_sides $side [dict get $target $side]
  dict set flow_sides $side $pins($side)
}

# Move port groups that a later revision placed on another edge, in the plan and the settings alike
# CHECK_PIN_SIDES holds pairs of a pattern of the settings and its new edge, such as {m_axi_* west}.
if {[info exists ::env(CHECK_PIN_SIDES)]} {
  foreach {pattern new_side} $::env(CHECK_PIN_SIDES) {
    if {$new_side ni {north south east west}} {
      give_up "CHECK_PIN_SIDES names no edge for $pattern: $new_side"
    }
    if {[side_of $pattern flow_sides] eq ""} {
      give_up "CHECK_PIN_SIDES: $pattern is on no edge of $::env(CHECK_SETTINGS)"
    }
    foreach sides_name {plan_sides flow_sides} {
      foreach side {north south east west} {
        dict set $sides_name $side [lsearch -all -inline -exact -not [dict get [set $sides_name] $side] $pattern]
      }
      dict lappend $sides_name $new_side $pattern
    }
    puts "check_floorplan: $pattern taken on the $new_side edge"
  }
}
set misplaced {}
set unassigned {}
set conflicts {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set planned [side_of $name plan_sides]
  set assigned [side_of $name flow_sides]
  if {$assigned eq ""} {
    lappend unassigned $name
    continue
  }
  if {$planned ne "" && $planned ne $assigned} {
    lappend conflicts "$name ($assigned, plan $planned)"
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name (unplaced)"
  } elseif {[edge_of $bterm] ne $assigned} {
    lappend misplaced "$name ([edge_of $bterm], set $assigned)"
  }
}
result pin_settings [expr {[llength $conflicts] == 0 && [llength $unassigned] == 0}] \
  "every port has an edge in the settings, as the plan gives; conflicts: [expr {[llength $conflicts] ? [lrange $conflicts 0 4] : {none}}], unassigned: [expr {[llength $unassigned] ? [lrange $unassigned 0 4] : {none}}]"
result pin_sides [expr {[llength $misplaced] == 0}] \
  "$pin_count ports on their edges; wrong: [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : {none}}]"

# Routing layers: settings, pins and any wires
set max_layer [dict get $target max_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}

# Read the signal wires' layers from the DEF's net section, since the database gives no list of a wire's shapes
set handle [open $::env(CHECK_DEF)]
set text [read $handle]
close $handle
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
  set wire_layers [dict create]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} [string range $text $nets_start $nets_end]] {
    dict set wire_layers $layer 1
  }
  foreach layer [dict keys $wire_layers] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      give_up "wires on $layer, which the technology does not have"
    }
    if {[$tech_layer getRoutingLevel] > $max_level} {
      lappend high "wires on $layer"
    }
  }
}
unset text
result routing_layers [expr {$route(max_layer) eq $max_layer && [llength $high] == 0}] \
  "signals on $route(min_layer) to $route(max_layer), target M1 to $max_layer; above it: [expr {[llength $high] ? [lrange $high 0 4] : {none}}]"

if {[dict exists $target supply_pin_layer]} {
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set supply_layer [dict get $target supply_pin_layer]
  result supply_pins [expr {[dict keys $layers] eq [list $supply_layer] && $pdn(pin_layer) eq $supply_layer}] \
    "supply pins on [expr {[dict size $layers] ? [dict keys $layers] : {no layer}}], target $supply_layer"
}

# Scan chains: trace from each scan input through SI pins, buffers and inverters
proc next_loads {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
        lappend found [list block $inst $index]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The flops of the spare sets belong on no chain, where their scan input is on their own set's tie net
set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    continue
  }
  if {[regexp {^(spare_[0-9]+)_flop$} [$inst getName] -> set_name] && [$scan_in getNet] ne "NULL"
      && [[$scan_in getNet] getName] eq "${set_name}_lo"} {
    incr spare_flops
    continue
  }
  dict set scan_flops [$inst getName] 0
}
set limit [dict get $target chain_limit]
set chains 0
set block_chains 0
set chain_faults {}
set lengths {}
set ports [dict get $target scan_ports]
for {set index 0} {$index < $ports} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {1} {
    set loads [next_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set outs [lsearch -all -inline -index 0 $loads port]
    set outs [lsearch -all -inline -glob -index 1 $outs scan_out*]
    set blocks [lsearch -all -inline -index 0 $loads block]

    # A hardened block's own chain was checked at its level: go on from its scan output
    if {[llength $flops] + [llength $outs] == 0 && [llength $blocks] == 1} {
      lassign [lindex $blocks 0] kind inst pin_index
      set net [[$inst findITerm "scan_out\[$pin_index\]"] getNet]
      incr block_chains
      if {$net eq "NULL"} {
        set end "stops at [$inst getName] scan_out\[$pin_index\]"
        break
      }
      continue
    }
    if {[llength $flops] + [llength $outs] != 1} {
      set end "fans out to [llength $flops] SI pins and [llength $outs] scan outputs after $length flops"
      break
    }
    if {[llength $outs] == 1} {
      set end [lindex $outs 0 1]
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict get $scan_flops [$inst getName]] != 0} {
      set end "loops at [$inst getName]"
      break
    }
    dict set scan_flops [$inst getName] [expr {$index + 1}]
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "stops at [$inst getName]"
      break
    }
  }
  if {$length > 0 || $end ne "scan_out\[$index\]"} {
    lappend lengths $length
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index: $end"
  } elseif {$length > $limit} {
    lappend chain_faults "chain $index: $length flops"
  } elseif {$length > 0} {
    incr chains
  }
}
set loose [llength [lmap {name chain} $scan_flops {expr {$chain == 0 ? $name : [continue]}}]]
set needed [expr {([dict size $scan_flops] + $limit - 1) / $limit}]
result scan_chains [expr {[llength $chain_faults] == 0 && $chains >= $needed && $chains + $block_chains <= $ports}] \
  "[llength $lengths] chains of $lengths flops (at most $limit each, $needed needed for [dict size $scan_flops] scan flops) and $block_chains through blocks, on $ports ports; faults: [expr {[llength $chain_faults] ? $chain_faults : {none}}]"
result scan_coverage [expr {$loose == 0 && [dict size $scan_flops] > 0}] \
  "[expr {[dict size $scan_flops] - $loose}] of [dict size $scan_flops] scan flops on a chain, $spare_flops spare flops with tied scan inputs left off"
result scan_settings [expr {$scan(max_length) <= $limit}] "the flow stitches at most $scan(max_length) flops a chain"

# Top: slices in a row with plain channels
if {[dict exists $target slices]} {
  set slices {}
  foreach inst $macros_found {
    if {[[$inst getMaster] getName] eq "tcc_slice"} {
      lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [$inst getName]]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set gaps {}
  for {set index 1} {$index < [llength $slices]} {incr index} {
    lappend gaps [format %.2f [um [expr {[lindex $slices $index 0] - [lindex $slices [expr {$index - 1}] 1]}]]]
  }
  set rows [lsort -unique [lmap slice $slices {lindex $slice 2}]]
  set wide [lmap gap $gaps {expr {$gap > [dict get $target slice_channel_um] ? $gap : [continue]}}]
  result slice_row [expr {[llength $slices] == [dict get $target slices] && [llength $rows] == 1 && [llength $wide] == 0}] \
    "[llength $slices] slices in [llength $rows] row, channels $gaps um, at most [dict get $target slice_channel_um]"

  # Park SRAMs face the miss handler
  set facing [dict get $target park_srams_face]
  set srams {}
  set wrong {}
  foreach inst $macros_found {
    if {[[$inst getMaster] getName] ne "tcc_slice"} {
      lappend srams $inst
      if {[pin_edge $inst] ne $facing} {
        lappend wrong "[$inst getName] ([$inst getOrient])"
      }
    }
  }
  result macro_orientation_park [expr {[llength $srams] == 2 && [llength $wrong] == 0}] \
    "[llength $srams] park SRAMs, pins to face $facing; wrong: [expr {[llength $wrong] ? $wrong : {none}}]"

  # The fill port sits at the west end of the north edge, west of the first slice
  set first_slice [lindex $slices 0 0]
  set east_of {}
  foreach pattern [dict get $target west_end] {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [[$bterm getBBox] xMax] > $first_slice} {
        lappend east_of [$bterm getName]
      }
    }
  }
  result fill_port_west_end [expr {[llength $east_of] == 0}] \
    "[dict get $target west_end] west of [format %.2f [um $first_slice]] um; east of it: [expr {[llength $east_of] ? [lrange $east_of 0 4] : {none}}]"
}

if {$failures > 0} {
  puts "check_floorplan: FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: PASSED"
exit 0
