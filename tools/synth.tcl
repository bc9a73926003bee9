# Synthesis of one level

lassign $argv design out sdc file_list
set threads $::env(SYNTH_THREADS)
set blackboxes $::env(SYNTH_BLACKBOXES)
puts "synth: $design into $out with $threads threads"

set_thread_count $threads

# Read the slow corner cells
read_liberty $::env(SYNTH_LIBS)

# Bar cells the layout cannot use
# DFFHQx4 and the falling-edge flops have no scan twin, and the flops with a reset have none either. OAI31xp67's A1 pin
# lies on its east edge, and a wire to it broke M2's end-of-line keep-out against the next cell in the sign-off's
# routing check of the slice.
set_dont_use -quiet {OAI31xp67_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* ASYNC_DFF*}

# Read the macros last, since the first library sets the units
read_liberty $::env(SYNTH_MACRO_LIBS)

# Read the layout views for the wire estimate
read_lef $::env(SYNTH_LEFS)

# Read the RTL
set fh [open $file_list]
set files [split [string trim [read $fh]] "\n"]
close $fh
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$files

# Keep registers, polarities and instantiated cells for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Read the constraints of the functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc

# Keep every clock gate, also one whose enable is constant
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Build at high effort, which maps for area where the slack allows
synthesize -effort high -stages $out/stages

# Write the netlist and the records
write_netlist $out/$design.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# Count cells, flops and threshold flavours
set cells 0
set flops 0
set flavours [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $ref -> tag]} {
        continue
    }
    incr cells
    dict incr flavours $tag
    if {[regexp {^(DFF|SDF|ASYNC)} $ref]} {
        incr flops
    }
}
set slvt_share [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0}]
set fh [open $out/summary.txt w]
puts $fh "design $design"
puts $fh "cells $cells"
puts $fh "flops $flops"
puts $fh "rvt [dict get $flavours R]"
puts $fh "lvt [dict get $flavours L]"
puts $fh "slvt [dict get $flavours SL]"
puts $fh [format "slvt_pct %.1f" $slvt_share]
puts $fh [format "worst_slack_ps %.1f" [worst_slack -max -as_given]]
close $fh
puts "synth: $cells cells, $flops flops, [format %.1f $slvt_share]% SLVT, worst slack [format %.1f [worst_slack -max -as_given]] ps"
