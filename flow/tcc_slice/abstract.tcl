# Slice views for the top

source flow/lib/flow.tcl
source flow/tcc_slice/setup.tcl

# Write one corner a session, so the fast view gets no slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
flow_read_libraries $corner
flow_read_stage $::env(ABSTRACT_STAGE)
set ::clock_tree_built 1

# Leave the port drivers out of the views, since the top's own cells drive the slice's inputs
set source [open $::env(FLOW_SDC)]
set view_sdc $flow_out/$design(name)_views.sdc
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::env(FLOW_SDC) $view_sdc
flow_read_constraints
set_propagated_clock [all_clocks]

source $flow_platform/setRC.tcl
# Pass the extracted wires to timing through a SPEF, since the layout tool's timing reads them no other way
if {[string match "5_*" $::env(ABSTRACT_STAGE)]} {
  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  write_spef $flow_out/$design(name)_views_$corner.spef
  read_spef $flow_out/$design(name)_views_$corner.spef
} else {
  estimate_parasitics -placement
}

# Write the spread of the registers' late clock arrivals behind the clock pin, which the top's tree balances against
if {$corner eq "slow"} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 1} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set window [open $flow_out/$design(name)_clock.txt w]
  puts $window [format "%.1f %.1f" [lindex $arrivals 0] [lindex $arrivals end]]
  close $window
  flow_note [format "clock window %.1f to %.1f ps over %d registers" [lindex $arrivals 0] [lindex $arrivals end] \
    [llength $arrivals]]
}

write_timing_model -library_name $design(name)_$corner $flow_out/$design(name)_$corner.lib
flow_note "timing view $flow_out/$design(name)_$corner.lib from $::env(ABSTRACT_STAGE)"

# Block every layer the slice uses, so the top crosses it on M7 alone
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_out/$design(name).lef
  flow_note "abstract $flow_out/$design(name).lef"
}
