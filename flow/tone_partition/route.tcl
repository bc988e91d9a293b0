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

# Repair on the global routes and update them
set hold_margin 10
set test_controls [get_ports {scan_en test_mode}]
set test_level [expr {$mode eq "shift"}]
global_route -start_incremental
flow::repair_limits $test_controls $test_level
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow::repair_limits $test_controls $test_level
detailed_placement

# Move the clock cells that legalization left with a trunk pin near an M5 strap
set strap_margin 0.1
flow::clear_clock_pins_of_straps clk M5 $strap_margin $place_pad
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# Fill the rows before detailed routing, so the router sees the decap cells' metal
set fillers [flow::filler_masters]
filler_placement $fillers
global_connect
check_placement -verbose

# Route in detail
set violations_report [file join $flow::stage_dir violations.rpt]
set markers [flow::detailed_route_markers $violations_report M6]

# Move the clock cells whose pin vias still leave the trunk layers, and route the moved cells' nets again
# Where trunk nets crowd, as around the output queue's slot gates, one trunk's run on M5 can pass over another
# trunk's pin, and the router then lands that pin's via stack beside the run with a jog on M4. Each such cell moves
# clear of the runs. The reach is a little under the limit of the trunk layer report, so that every stack that the
# report would count is moved.
set pin_reach 0.12
set jogged [flow::jogged_clock_cells clk M5 $pin_reach]
for {set round 1} {$round <= 2 && $jogged ne ""} {incr round} {
  puts "flow: round $round, [llength $jogged] clock cell(s) with pin vias outside M5 and M6"
  global_route -start_incremental
  remove_fillers
  set places [flow::placement_snapshot]
  flow::clear_clock_pins_of_straps clk M5 $strap_margin $place_pad $jogged
  flow::unroute_moved $places
  global_route -end_incremental -congestion_report_file $congestion_report
  filler_placement $fillers
  global_connect
  check_placement -verbose
  set markers [flow::detailed_route_markers $violations_report M6]
  set jogged [flow::jogged_clock_cells clk M5 $pin_reach]
}
puts "flow: [llength $jogged] clock cell(s) left with pin vias outside M5 and M6"

# Check and save
flow::check_supplies
flow::check_macros $macro_orients
report_design_area
flow::report_timing_summary
flow::write_metric router_violations $markers
flow::write_metric clock_cells_jogged [llength $jogged]
flow::report_clock_layers clk {M5 M6} [file join $flow::stage_dir clock_layers.rpt]
flow::stop_on_problems routing
flow::save
