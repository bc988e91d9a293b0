# Overrun ECO routing

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::root flow tone_mapper setup.tcl]
source [file join $flow::root eco overrun common.tcl]
set step [flow::setting FLOW_STEP]
flow::begin_stage $step
set started [clock milliseconds]

# Load the patch, or the repair, with the setup and hold corners and the partition views
eco::load [dict get {route patch reroute repair} $step]

# Take out the fill, whose sites the new cells may need
remove_fillers

# Route the nets whose pins changed, as listed before the stage, with every other net held
set changed [eco::read_nets [flow::setting FLOW_CHANGED_NETS]]
set cells [eco::read_cells [flow::setting FLOW_CHANGED_CELLS]]
set released [eco::route_nets $changed $cells [flow::setting FLOW_GUIDES]]
eco::write_nets $released [file join $flow::stage_dir released_nets.txt]
puts "eco: [llength $released] net(s) with unchanged pins let go to make way, listed in released_nets.txt"

# Check and save
check_placement -verbose
flow::check_macros $macro_orients
set antennas [check_antennas -report_file [file join $flow::stage_dir antenna.rpt]]
flow::save
flow::write_metric changed_nets [llength $changed]
flow::write_metric released_nets [llength $released]
flow::write_metric antenna_violations $antennas
eco::report_run_time $started
flow::stop_on_problems "ECO routing"
