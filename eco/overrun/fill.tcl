# Overrun ECO fill

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::root flow lib layout.tcl]
source [file join $flow::root flow lib route.tcl]
source [file join $flow::root flow tone_mapper setup.tcl]
source [file join $flow::root eco overrun common.tcl]
set started [eco::begin_stage fill]

# Load the routed layout with its trunks spaced
eco::load trunks

# Fill the rows again and join the fill to the supplies
filler_placement [flow::filler_masters]
global_connect
check_placement -verbose

# Check that the fill left the wiring clean, then save
set markers [flow::count_markers [file join $flow::stage_dir violations.rpt] M7]
if {$markers > 0} {
  flow::fail "$markers violation(s) with the fill in place"
}
flow::check_supplies
flow::check_macros $macro_orients
flow::save
flow::write_metric router_violations $markers
eco::report_run_time $started
flow::stop_on_problems "ECO fill"
