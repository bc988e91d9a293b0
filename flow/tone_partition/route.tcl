# Partition routing

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage route

# Load the clock tree with the setup and hold corners
set timing_corners {SS_eol FF_eol}
flow::read_kit $macro_lefs
flow::read_liberty_corners $timing_corners $macro_libs
flow::load cts
set ::clock_tree_built 1
flow::read_sdc_checked [flow::setting FLOW_SDC] $mode
set_propagated_clock [all_clocks]
flow::set_rc
set_dont_use $dont_use

# Route signals on M2 to M6 and the clock trunks on M5 and M6
# M1 carries only the cells' own pins and the rails.
set route_layers M2-M6
set clock_trunk_layers M5-M6
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_layers 0.25

# Hold the nets into the clock gates to the trunk layers as well
set trunk_nets [flow::trunk_nets clk]
flow::hook clock_trunks

# Route globally and estimate the wires from the routes
set congestion_report [file join $flow::stage_dir congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
flow::report_timing_summary
file rename -force [file join $flow::stage_dir timing.rpt] [file join $flow::stage_dir timing_global.rpt]

# Repair on the global routes, setup only where it misses, and update them
set hold_margin 10
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
global_route -start_incremental
flow::hold_clock_cells clk LOCKED
flow::repair_limits $test_controls $test_level
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
flow::repair_limits $test_controls $test_level
detailed_placement

# Check that the locked clock cells kept their sites
flow::check_clock_pins clk $strap_layers $strap_margin $trunk_pin_gap $trunk_net_gap
flow::hold_clock_cells clk PLACED
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# Keep the guides for the timing ECO, since a fresh global route in another session differs from them
write_guides [file join $flow::stage_dir route.guide]

# Fill the rows before detailed routing, so the router sees the decap cells' metal
set fillers [flow::filler_masters]
filler_placement $fillers
global_connect
check_placement -verbose

# Route the clock trunks first, with M2 to M4 closed outside each pin's via reach, then the other nets
# Where trunk nets crowd, as around the output queue's slot gates, one trunk's run on M5 can pass over another
# trunk's pin and send its stack aside with a jog on M4. The windows keep the reach that the trunk layer report allows
# a pin via on M5 (0.125 um), M4's wider by 0.03 um, as at the top.
set pin_reach 0.125
set markers [flow::route_trunks_first clk {M2 M3 M4} M6 $pin_reach M4 0.03]

# Check that no trunk pin's stack leaves its reach or joins another pin below M5
# The two bank pairs that stand back to back in each row leave 0.02 um between their obstructions on M4, which the
# router counts as two markers that no wire can clear, so only the markers of the nets count.
set jogged [flow::jogged_clock_cells clk M5 $pin_reach]
set joined [flow::joined_clock_cells clk M5]
puts "flow: [llength $jogged] clock cell(s) with pin vias outside M5 and M6, [llength $joined] joined below M5"
if {$jogged ne "" || $joined ne ""} {
  flow::fail "trunk pins jog or join below M5 at [lmap inst [concat $jogged $joined] {$inst getName}]"
}
set net_markers [flow::markers_with_nets [file join $flow::stage_dir violations.rpt]]
if {$net_markers > 0} {
  flow::fail "the router left $net_markers violation(s) on nets"
}

# Check and save
flow::check_supplies
flow::check_macros $macro_orients
report_design_area
flow::report_timing_summary
flow::write_metric router_violations $markers
flow::write_metric router_violations_on_nets $net_markers
flow::write_metric clock_cells_jogged [llength $jogged]
flow::write_metric clock_cells_joined [llength $joined]
flow::report_clock_layers clk {M5 M6} [file join $flow::stage_dir clock_layers.rpt]
flow::stop_on_problems routing
flow::save
