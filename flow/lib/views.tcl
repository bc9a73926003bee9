# Hand-off views of one level

source flow/lib/flow.tcl
source flow/$::env(VIEWS_LEVEL)/setup.tcl

set name $design(name)
set corner $::env(VIEWS_CORNER)
set layout $::env(VIEWS_DEF)
set slice_views $::env(VIEWS_SLICE)

# Put a title line above a written file, in the comment syntax of its format
proc views_stamp {path comment note} {
  set temporary $path.unstamped
  file rename -force $path $temporary
  set source [open $temporary rb]
  set target [open $path wb]
  puts $target [format $comment "$::name $note, written by $::env(VIEWS_TARGET) (flow/lib/views.tcl) from $::layout"]
  fcopy $source $target
  close $source
  close $target
  file delete $temporary
}

# Read the cells and SRAMs at one corner, then the slice's views where the level holds slices
# The slice's views are named here and not looked up under build/, so a layout outside build/ gets its own slice.
set libs(macros) [lsearch -all -inline -not -exact $libs(macros) tcc_slice]
flow_read_libraries $corner
if {$slice_views ne ""} {
  read_lef $slice_views/tcc_slice.lef
  read_liberty $slice_views/tcc_slice_$corner.lib
}

flow_note "layout $layout"
read_def $layout
set ::clock_tree_built 1

# Constraints of one mode, as the sign-off reads them, written back as plain SDC
if {$::env(VIEWS_STEP) eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  read_spef $::env(VIEWS_SPEF)
  set ::SIGNOFF_MODE $mode
  flow_read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set sdc $flow_out/${name}_$mode.sdc
  write_sdc -digits 4 $sdc
  views_stamp $sdc "# %s" "constraints, $mode mode (times in ps, loads in fF, reference pins chosen at the slow corner)"
  flow_note "constraints $sdc"
  exit
}

# Extract the routed wires and hand them to the timer
# The extraction reaches the timer only through a SPEF, so the file is read back before any view is written.
source $flow_platform/setRC.tcl
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
set spef $flow_out/${name}_$corner.spef
write_spef $spef
views_stamp $spef "// %s" "parasitics for the $corner corner (the kit has one set of extraction rules)"
read_spef $spef
flow_note "parasitics $spef"

# Read the constraints without the port drivers, since the driving cell would count into every arc of the model
set source [open $::env(VIEWS_SDC)]
set model_sdc $flow_out/${name}_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::env(FLOW_SDC) $model_sdc
flow_read_constraints
set_propagated_clock [all_clocks]
file delete $model_sdc

set liberty $flow_out/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $liberty
views_stamp $liberty "/* %s */" "timing model at the $corner corner"
flow_note "timing model $liberty"
report_worst_slack -max
report_worst_slack -min

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  set lef $flow_out/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  views_stamp $lef "# %s" "abstract"
  flow_note "abstract $lef"
}
