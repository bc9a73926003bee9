# Port budgets as the constraints set them

proc give_up {text} {
  puts "check_port_budget: FAIL $text"
  exit 1
}

foreach name {CHECK_TOP CHECK_NETLISTS CHECK_LIBERTY CHECK_SDC CHECK_PORTS CHECK_BUDGET_PS} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
foreach file [concat $::env(CHECK_NETLISTS) $::env(CHECK_LIBERTY) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    give_up "missing $file"
  }
}

foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Record the largest -max delay that each port is given while the constraints are read
set budgets [dict create]
proc record_delay {command arguments} {
  global budgets
  set index [lsearch -exact $arguments -max]
  if {$index < 0} {
    return
  }
  set delay [lindex $arguments [expr {$index + 1}]]
  foreach object [lindex $arguments end] {
    if {[catch {get_full_name $object} name]} {
      continue
    }
    set key "$command $name"
    if {![dict exists $budgets $key] || $delay > [dict get $budgets $key]} {
      dict set budgets $key $delay
    }
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command original_$command
  proc $command {args} "record_delay $command \$args; uplevel 1 \[list original_$command {*}\$args\]"
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  give_up "cannot read $::env(CHECK_SDC): $message"
}

# Judge every matching port against the budget
set limit $::env(CHECK_BUDGET_PS)
set ports [get_ports $::env(CHECK_PORTS)]
if {[llength $ports] == 0} {
  give_up "no port matches $::env(CHECK_PORTS)"
}
set short {}
set lowest ""
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  if {![dict exists $budgets "$command $name"]} {
    lappend short "$name (none)"
    continue
  }
  set delay [dict get $budgets "$command $name"]
  if {$lowest eq "" || $delay < $lowest} {
    set lowest $delay
  }
  if {$delay < $limit} {
    lappend short "$name ($delay)"
  }
}
puts "check_port_budget: [llength $ports] ports of $::env(CHECK_PORTS) in $::env(CHECK_SDC), least -max delay $lowest ps"
if {[llength $short] > 0} {
  give_up "[llength $short] ports under $limit ps, such as [lrange $short 0 4]"
}
puts "check_port_budget: PASS every port at $limit ps or more"
exit 0
