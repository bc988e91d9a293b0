# Tone mapper constraints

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

# Core and fabric clocks
if {$timing_mode eq "func"} {
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
}
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
set_max_transition -clock_path 50 [get_clocks {clk hclk}]

# Hold scan_en and test_mode low in func and high in shift, as the tester does.
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports {scan_en test_mode}]

# Derates and slew
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 80 [current_design]

# The table SRAMs have only a typical view, so they get 10% each way, and the 6% of aging late (1.10 x 1.06).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.166 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Coded bits
set_input_delay {*}$core_edge -max 400 [get_ports -filter "direction == input" coded_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" coded_*]
set_output_delay {*}$core_edge -max 500 [get_ports coded_ready]
set_output_delay {*}$core_edge -min 0 [get_ports coded_ready]

# Precoder lanes
set_input_delay {*}$core_edge -max 400 [get_ports precoder_ready]
set_input_delay {*}$core_edge -min 0 [get_ports precoder_ready]
set_output_delay {*}$core_edge -max 500 [get_ports -filter "direction == output" precoder_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" precoder_*]

# AHB-Lite
set_input_delay {*}$fabric_edge -max 1100 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_edge -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_edge -max 1100 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_edge -min 0 [get_ports -filter "direction == output" ahb_*]

# Scan chains, bit 35 on the fabric clock
# In func scan_out is 0 by scan_en, but the partitions' views still carry the arcs, so both scan ports keep the data budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
if {$timing_mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 500
}
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_input_delay {*}$fabric_edge -max $scan_budget [get_ports {scan_in[35]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$fabric_edge -max $scan_budget [get_ports {scan_out[35]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[35]}]

# Resets
# In shift, scan_en holds every scan flop on its scan input and every clock gate open, so neither the resets nor the
# crossings below carry anything there. Their paths are bounded by the shift period so that repair does not buffer them.
if {$timing_mode eq "shift"} {
    set reset_bound 10000
} else {
    set reset_bound 1000
}

# rst_n is asynchronous and reaches only its synchronizer (every flop in test mode), so it gets a bound without clock latency.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer samples rst_n at any time, so its hold check is dropped.
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous like rst_n and gets the same bound. It also resets the bus side of the AHB slave directly.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports hresetn]
# The synchronizer samples hresetn at any time, and a bus-side flop reloads its reset value whichever edge sees the release, so no hold check applies.
set_false_path -hold -from [get_ports hresetn]
# Each partition synchronizes its rst_n again, so the pin is bounded like a reset port.
set_max_delay $reset_bound -ignore_clock_latency -to [get_pins u_partition*/rst_n]
# The pin feeds only the partition's reset synchronizer, which the partition's own crossing check proves, so its hold check is dropped.
# A partition that then leaves reset a cycle after the others only takes its first descriptor a cycle later, because each partition has its own job and point handshakes.
set_false_path -hold -to [get_pins u_partition*/rst_n]

# Crossings between the fabric and core clocks
# Registers are found by name in either hierarchy separator, and a pattern that finds none stops the read.
proc clock_registers {clock pattern} {
    set found {}
    foreach register [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $register]]} {
            lappend found $register
        }
    }
    if {![llength $found]} {
        error "no $clock register matches $pattern"
    }
    return $found
}
set fabric_sources [concat [clock_registers hclk {*[./]request*}] [clock_registers hclk {*u_fabric_reset[./]held*}]]
set core_sources [concat [clock_registers clk {*[./]acknowledge*}] [clock_registers clk {*[./]response_*}] \
    [clock_registers clk {*[./]core_irq*}] [clock_registers clk {*u_core_reset[./]held*}]]

# The request flag, the held request bundle and the fabric reset reach the core through synchronizers, so one core period bounds them in func.
set_max_delay $reset_bound -ignore_clock_latency -from $fabric_sources -to [get_clocks clk]
# A synchronizer or a held bundle takes these values at any phase of the core clock, so no hold check applies.
set_false_path -hold -from $fabric_sources -to [get_clocks clk]
# The acknowledge, the held response bundle, the interrupt and the core reset reach the fabric side the same way.
set_max_delay $reset_bound -ignore_clock_latency -from $core_sources -to [get_clocks hclk]
# A synchronizer or a held bundle takes these values at any phase of the fabric clock, so no hold check applies.
set_false_path -hold -from $core_sources -to [get_clocks hclk]
