# Tone partition constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode func
}
if {$timing_mode ni {func shift}} {
    error "unknown timing mode '$timing_mode', expected func or shift"
}

# Core clock
if {$timing_mode eq "func"} {
    create_clock -name clk -period 1000 [get_ports clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 50 [get_clocks clk]

# Check for timing views
# The block's views for the top are written with SDC_FOR_VIEWS set in the environment. They need every
# arc, so case analysis is left out, and the clock port stays undriven because a view adds its driver to every arc.
set for_views [info exists ::env(SDC_FOR_VIEWS)]

# Test controls
if {!$for_views} {
    # Hold scan_en and test_mode low in func and high in shift, as the tester does.
    set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports {scan_en test_mode}]
}

# Derates and slew
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 80 [current_design]

# The buffer banks have only a typical view, so they get 10% each way, and the 6% of aging late (1.10 x 1.06).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.166 -cell_delay [get_lib_cells */fakeram_256x64]

# Port electrical
if {$for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Store, descriptor and point interfaces
set data_inputs [get_ports -filter "direction == input" {store_* job_* point_*}]
set data_outputs [get_ports -filter "direction == output" {job_* point_* status_*}]
set_input_delay {*}$core_edge -max 500 $data_inputs
set_input_delay {*}$core_edge -min 0 $data_inputs
set_output_delay {*}$core_edge -max 500 $data_outputs
set_output_delay {*}$core_edge -min 0 $data_outputs

# Scan chains
# In func scan_out is 0 by scan_en, and both scan ports keep the data budget so that views and the top stay timed.
if {$timing_mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 500
}
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous and reaches only the reset synchronizer (every flop in test mode), so it gets a bound without clock latency.
# In shift, scan_en holds every scan flop on its scan input and every clock gate open, so the path carries nothing
# there, and it is bounded by the shift period so that repair does not buffer it.
if {$timing_mode eq "shift"} {
    set reset_bound 10000
} else {
    set reset_bound 1000
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer samples rst_n at any time, so its hold check is dropped.
set_false_path -hold -from [get_ports rst_n]
