# Flat timing through the hierarchy

proc note {message} {
  puts "check_flat_timing: $message"
  flush stdout
}

proc stop {message} {
  note "FAIL $message"
  exit 1
}

# Check the inputs
foreach name {CHECK_TOP CHECK_NETLISTS CHECK_SPEF CHECK_SDC CHECK_LIBERTY CHECK_MODE CHECK_CORNER CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set blocks [expr {[info exists ::env(CHECK_BLOCKS)] ? $::env(CHECK_BLOCKS) : {}}]
set path_count [expr {[info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : 5}]
foreach file [concat $::env(CHECK_NETLISTS) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_LIBERTY) \
    [lmap {module spef} $blocks {set spef}]] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}
set start [clock seconds]

# Read one corner and every level's netlist
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
note "linked $::env(CHECK_TOP) at $corner in [expr {[clock seconds] - $start}] s"

# Annotate the top's wires, then every copy of a block by its instance path
read_spef $::env(CHECK_SPEF)
foreach {module spef} $blocks {
  set copies [get_cells -quiet -filter "ref_name == $module" *]
  if {$copies eq ""} {
    stop "no copy of $module for $spef"
  }
  foreach instance $copies {
    read_spef -path [get_full_name $instance] $spef
    note "[get_full_name $instance] annotated from $spef"
  }
}

# Constrain the mode on the built clock tree
# The constraints pick their mode from SIGNOFF_MODE. With clock_tree_built set, their port budgets count from the
# mean clock arrival at the registers, which propagates the clocks.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
note "mode $mode with clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Refuse a design that is mostly without parasitics, since its wires would read as ideal
# A few drivers stay unannotated in every layout (nets that share a name with a cell). Outputs that drive nothing,
# such as those of the spare cells, have no wires to annotate and are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitics report"
}
set open_outputs 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr open_outputs
  }
}
set drivers [llength [get_pins -quiet -hierarchical -filter "direction == output"]]
note "$unannotated of $drivers drivers without parasitics, $open_outputs of them driving nothing, $partial partially annotated"
if {$drivers == 0 || $unannotated - $open_outputs > 0.01 * $drivers} {
  stop "more than 1% of the drivers that drive a load have no parasitics"
}

# Take the worst and total negative slack of each check
# A design with no constrained path has no slack, which fails too.
set figures [dict create]
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    stop "no constrained $check path"
  }
  dict set figures $check [list $worst $total]
}
note "timed in [expr {[clock seconds] - $start}] s"

# Write the worst paths of each check
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $::env(CHECK_REPORT)
foreach {check delay} {setup max hold min} {
  note "worst $check endpoints"
  report_checks -path_delay $delay -group_path_count $path_count -format end -digits 1
}

# Judge both checks
set failures {}
foreach check {setup hold} {
  lassign [dict get $figures $check] worst total
  set result [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    lappend failures $check
  }
  puts [format "check_flat_timing: %-10s %-6s %-3s %-6s wns_ps %9.1f tns_ps %11.1f  %s" \
    $::env(CHECK_TOP) $mode $corner $check $worst $total $result]
}
note "paths in $::env(CHECK_REPORT)"
if {[llength $failures]} {
  note "FAIL negative [join $failures { and }] slack in $mode at $corner"
  exit 1
}
note "PASS $::env(CHECK_TOP) meets setup and hold in $mode at $corner"
exit 0
