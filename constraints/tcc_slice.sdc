# Slice constraints

source /opt/signoff/sdc.tcl

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "tcc_slice.sdc: unknown mode $mode"
}

# Core clock
set clk_period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan controls
# Hold scan_en and scan_mode at the mode's level, so that only the paths of that mode are timed.
set scan_level [dict get {func 0 shift 1} $mode]
set_case_analysis $scan_level [get_ports scan_en]
set_case_analysis $scan_level [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they are derated twice as far as the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budget
# Every slice port faces a register, queue or FIFO of the top, so 40% of the clk period is given to the top's side
# of each input and output (500 ps in func). The slice side keeps the other 60% less uncertainty.
set budget [expr {0.40 * $clk_period}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
        lappend inputs $port
    }
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
