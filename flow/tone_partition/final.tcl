# Partition final views

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join [file dirname [info script]] setup.tcl]
flow::begin_stage final

# Load the ECO stage with the setup and hold corners
set timing_corners {SS_eol FF_eol}
flow::read_kit $macro_lefs
flow::read_liberty_corners $timing_corners $macro_libs
flow::load eco
set ::clock_tree_built 1
flow::set_rc

# Check the rows and supplies, and save before extraction, which drops the router's patches
check_placement -verbose
flow::check_supplies
flow::save

# Time each corner on the routed wires, and keep the extraction under the name that the views and flat timing read
flow::time_extracted $timing_corners design $mode
write_spef [file join $flow::stage_dir design.spef]
flow::report_timing_summary
flow::report_clock_tree $timing_corners
flow::report_clock_layers clk {M5 M6} [file join $flow::stage_dir clock_layers.rpt]

# Count the pins over their slew, capacitance or fanout limits
set limits_report [file join $flow::stage_dir limits.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
set stream [open $limits_report]
set over [regexp -all {VIOLATED} [read $stream]]
close $stream
flow::write_metric limit_violations $over
puts "flow: $over pin(s) over a slew, capacitance or fanout limit, see $limits_report"
flow::stop_on_problems "final views"
