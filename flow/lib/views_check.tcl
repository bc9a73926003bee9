# Hand-off constraints check

set sdc $::env(CHECK_SDC)
set name $::env(CHECK_DESIGN)
set failures 0

proc check_fail {item text} {
  puts "FAIL $item: $text"
  incr ::failures
}

# Read the file as plain SDC
# The file runs in a safe interpreter that holds nothing but Tcl's list and the SDC commands below, each of which only
# records its arguments. A variable, an expression, a procedure or a sourced file therefore stops it, and every value must be a
# literal.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_input_delay set_output_delay set_load
  set_driving_cell set_drive set_input_transition set_case_analysis set_timing_derate set_false_path
  set_multicycle_path set_max_delay set_min_delay set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout set_sense set_ideal_network set_wire_load_mode
}
set object_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks
}
set recorded {}
set objects {}
proc record_command {command args} {
  lappend ::recorded [list $command $args]
  return ""
}
proc record_objects {command args} {
  set names [lindex $args end]
  if {$command in {all_inputs all_outputs all_clocks}} {
    set names *
  }
  set token object[dict size $::objects]
  dict set ::objects $token [list $command $names]
  return $token
}

# Ports that an argument names through get_ports, however lists nest them
proc named_ports {argument} {
  set ports {}
  foreach token [regexp -all -inline {object[0-9]+} $argument] {
    lassign [dict get $::objects $token] command names
    if {$command eq "get_ports"} {
      lappend ports {*}$names
    }
  }
  return $ports
}

set plain [interp create -safe]
foreach command [$plain eval {info commands}] {
  if {$command ne "list"} {
    $plain hide $command
  }
}
foreach command $sdc_commands {
  interp alias $plain $command {} record_command $command
}
foreach command $object_commands {
  interp alias $plain $command {} record_objects $command
}
set file [open $sdc]
set text [read $file]
close $file
if {[catch {$plain eval $text} message]} {
  check_fail plain "$sdc is not plain SDC: $message"
}
interp delete $plain
puts "check: $sdc holds [llength $recorded] SDC commands"

# Collect the port delays, the ports that are clocks or held by case analysis, and those bounded by a maximum delay
set delays {}
set held {}
set clock_ports {}
set bounded {}
foreach entry $recorded {
  lassign $entry command arguments
  set targets [named_ports [lindex $arguments end]]
  switch -- $command {
    create_clock - create_generated_clock {
      lappend held {*}$targets
      lappend clock_ports {*}$targets
      continue
    }
    set_case_analysis {
      foreach token [regexp -all -inline {object[0-9]+} [lindex $arguments end]] {
        lassign [dict get $objects $token] kind names
        if {$kind ne "get_ports"} {
          check_fail constrained "case analysis on $kind $names, where the file may name ports alone"
        }
      }
      lappend held {*}$targets
      continue
    }
    set_max_delay {
      set from [lsearch -exact $arguments -from]
      if {$from >= 0} {
        lappend bounded {*}[named_ports [lindex $arguments $from+1]]
      }
      continue
    }
    set_input_delay - set_output_delay {}
    default {
      continue
    }
  }
  set side both
  set value ""
  for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -max - -min { set side [string range $word 1 end] }
      -clock - -reference_pin { incr index }
      default {
        if {![string match -* $word] && $value eq ""} {
          set value $word
        }
      }
    }
  }
  if {![string is double -strict $value]} {
    check_fail plain "$command has no literal delay: $arguments"
    continue
  }
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  foreach port $targets {
    foreach bound [expr {$side eq "both" ? {min max} : [list $side]}] {
      dict set delays $port $direction $bound $value
    }
  }
}

# Hold each port's delays to the budget of its interface, the first pattern that matches
set budgets $::env(CHECK_BUDGETS)
set checked 0
foreach {port directions} $delays {
  foreach {pattern budget} $budgets {
    if {[string match $pattern $port]} {
      break
    }
    set budget ""
  }
  if {$budget eq ""} {
    continue
  }
  dict for {direction bounds} $directions {
    set low [expr {[dict exists $bounds min] ? [dict get $bounds min] : "none"}]
    set high [expr {[dict exists $bounds max] ? [dict get $bounds max] : "none"}]
    if {$low eq "none" || $high eq "none" || $low != 0 || $high != $budget} {
      check_fail budget "$port $direction delay min $low max $high, the budget is min 0 max $budget"
    }
    incr checked
  }
}
puts "check: $checked port delays against the budgets $budgets"

# Read the netlist, the parasitics and the file in a session of their own
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $name
read_spef $::env(CHECK_SPEF)

utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
  check_fail read "read_sdc stopped: $message"
}
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
foreach line [lrange $unmatched 0 4] {
  check_fail unmatched $line
}
if {[llength $unmatched] > 5} {
  check_fail unmatched "[expr {[llength $unmatched] - 5}] more warnings"
}

# Find every switching port that matches a budget and has no delay
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in $held} {
    continue
  }
  set direction [get_property $port direction]
  foreach {pattern budget} $budgets {
    if {[string match $pattern $port_name] && ![dict exists $delays $port_name $direction]} {
      check_fail budget "$port_name has no $direction delay"
      break
    }
  }
}

# Hold the clock gates' test enable low for the endpoint report
# OpenSTA passes no clock edge through an ASAP7 ICG whose SE is held at 1, which in shift left 4,307 of the slice's
# endpoints unclocked. Held at 0, the gates pass the clock on their enable, so the report judges the file alone.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] > 0} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
}

# Report endpoints without a check, ports without a delay and the like
# A reset input bounded by set_max_delay, a clock's own port and the endpoints that CHECK_UNTIMED names for the mode
# are left out. Every other item fails. The gates' enables are the only pins whose case value can differ from the
# file's, since the file holds ports alone, so that warning is kept out of the report: with over 1,000 gates the
# timer's message limit cut its list short.
suppress_message STA 1521
with_output_to_variable report {check_setup -verbose}
unsuppress_message STA 1521
set heading ""
set listed 0
set open {}
foreach line [concat [split $report "\n"] end] {
  if {$line eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    if {$heading ne "" && !$listed} {
      lappend open $heading
    }
    set heading $line
    set listed 0
    continue
  }
  incr listed
  set item [string trim $line]
  if {$item in $clock_ports || ($item in $bounded && [string match "*set_input_delay*" $heading])} {
    continue
  }

  # Leave out the clock pins of the spare flops, which are tied low on their set's tie net by design
  if {[regexp {^(.*/)?(spare_[0-9]+)_flop/CLK$} $item -> path set_name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $item]]
    if {$net ne "" && [regexp "(^|/)${set_name}_lo\$" [get_full_name $net]]} {
      continue
    }
  }
  set untimed 0
  foreach pattern $::env(CHECK_UNTIMED) {
    if {[string match $pattern $item]} {
      set untimed 1
    }
  }
  if {!$untimed} {
    lappend open "$heading $item"
  }
}
foreach item [lrange $open 0 9] {
  check_fail constrained $item
}
if {[llength $open] > 10} {
  check_fail constrained "[expr {[llength $open] - 10}] more items"
}
puts "check: [llength $open] items of check_setup left open"

set_propagated_clock [all_clocks]
puts [format "check: worst setup slack %.1f ps, hold slack %.1f ps at this corner" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$failures > 0} {
  puts "check_views: $failures failures in $sdc"
  exit 1
}
puts "check_views: $sdc stands alone, matches every object and meets its budgets"
